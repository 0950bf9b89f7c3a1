# Anhydrite-SRE

Anhydrite-SRE is the SRv6 endpoint lookup of a 1.6 Tb/s DPU, built in ASAP7
at 1.19 GHz (840 ps). Eight identical slices each serve one 200 Gb/s pipe:
a slice takes a 128-byte header window in four 256-bit beats, parses the
outer IPv6 header, an SRH of up to two segments and the inner destination,
matches the locator, looks up the SID function (End.DT4, End.DT6, End.DX2),
the VRF and a three-level trie, and returns one 64-bit result per packet at
one packet every four cycles. The top holds the slices, the result staging,
48-bit per-behavior counters, the table-write ring master, an IEEE 1149.1
TAP and the at-speed March C- MBIST controller for all 48 SRAMs. The design
has full scan.

![The routed top: two rows of four hardened slices about the spine](runs/pictures/sre_top_routed.png)

The interface specification is [doc/interface.rst](doc/interface.rst), the
plan with its floorplan, clocking and budgets is [doc/plan.rst](doc/plan.rst),
and the review of the plan is [doc/design_review.rst](doc/design_review.rst).
A metal-only change on the spare cells follows [doc/eco.rst](doc/eco.rst).

## Status

Release 1.5.1 is the latest release: metal revision 2.1 on release 1.5's
slice, built and signed at commit `aadddad` of the release line (`make
release-1.5.1` builds it). It keeps `res_data`, `res_tag` and
`ring_out_data` at zero at the slice's pins while the slice's logic is in
reset, as the interface specification asks, using seven spare cells of the
formatter's cluster with no cell added, removed, resized or moved; the
top's netlist and wiring are 1.5's, and the IDCODE stays 0x25E0E001.

A whole `signoff run` of each level gives SIGNOFF PASS for
`sre_slice_rev2_1` (30 passed) and `sre_top_rev2_1` (31 passed), and all 24
project checks of `make signoff` pass. Its masks come from a rebuild of
release 1.5 whose layout netlists equal release 1.4's, on which 1.5 is
built, byte for byte (`eco/1.5/base.sha256`), but whose GDS is not 1.5's
byte for byte. `signoff run --release` gives SIGNOFF PASS for
`sre_slice_rev2_1` (31 passed) and was not run on the top. The top's
timing models carry no OCV: they read up to 54.9 ps kinder in setup and
47.7 ps in hold at SS than the top with its sign-off derates (`make
views-ocv-gap`), listed in signoff/pending. The run record is
runs/metal_rev2_1.rst.

This checkout is the line of release 1.6, which is not yet built to a
signed layout, and `make signoff` builds it; its RTL carries 1.5.1's
mend and the slice's output assertions. Release 1.6 keeps 1.4's clock, corners,
uncertainty, outlines and limits, takes revision 2 of the function (as
1.5, synthesized from the RTL), and recovers power from the breakdown of
1.4's (runs/power_ir.rst): at line rate the clock tree and the registers'
clock pins draw 87% of 1.4's 108.8 mW. What stands, each from a trial on
copies of 1.4's databases or at the tree stage, not from a signed layout:

* Register clock gates on the locator table, the parser's window beats,
  the counters and the MBIST status (100 gates), proved equal to the
  mux-enabled registers by `make gating-equiv`; the locked bench passes.
  The power of the clock tree, the gates and the registers' clock pins
  at the tree stage falls from 95.0 to about 58 to 60 mW for eight slices
  and the top (`make clock-power`, an estimate on placement parasitics).
* Slice views that carry the block's OCV, and hold ECOs to the SDC's
  uncertainty with a 4 ps guard in place of the 16 ps pin target and the
  5% allowance: on 1.4's routed databases the hold ECO bought 83 buffers
  and 72 swaps at the top (1.4: 263 and 384) and 22 buffers at the slice
  (67), with 7 endpoints left up to 0.6 ps short, six of them header
  pins of slice 7.
* The top's tree from the builder's own clustering with no clock pin
  moved after it, and a check that fails on a sink more than 40 um from
  its driver.

Open before the release run: the top's tree with the gates misses hold
at FF by 20.8 ps at the tree stage and spreads the core registers over
119 ps against 1.4's 45 (runs/tree_builder.rst); the slice-pin setup
margin must be set again for the derated views; and `make
check-boundary` still finds the view kinder than flat by more than 1 ps
at 84 of 96 groups, by at most 2.6 ps in hold at FF, 3.7 ps in setup at
SS and 11.6 ps on the ring hops between slices, once the views follow the
pins' transitions (from 142.9 and 19.3 ps), so it is listed in
signoff/pending.

A trial build of the gated slice (flow of commit `a40c7f7`, before the
hold guard and the second views, 6 threads) synthesized 21,474 cells
(1.4: 24,661), filled 1.4's outline to 50.6%, and read +0.2 ps of setup
at SS at the tree stage and +3.5 ps after the routed ECO, under the +5 ps
that the release needs. Its hold ECO, still under the old allowance,
chose 68 endpoints to buffer and had not ended its reroute.

One `make signoff` of this line from an empty build folder, with the tree
stage of `e2e5508`, runs to the end of both sign-offs
(runs/signoff_1_6.rst). Before that commit it stopped at the top's tree
stage on the leaf check, where a lockup latch on a counter bank's gated
clock stood 53.0 um from its leaf, and such latches now hang on `clk` like
the others. The slice gives SIGNOFF PASS (28 passed) with 21,336 cells,
+3.1 ps of setup at SS, +3.1 ps of hold at FF and 14.16 mW on the MBIST
workload (1.4: 18.02 mW). The top gives SIGNOFF FAIL (26 passed) on three
checks, each now in signoff/pending with its figure: hold misses by up to
20.3 ps at FF on slice 7's header pins, the result port registers spread
up to 65.4 ps from their mean against 42 ps and one register reads
191.6 ps of clock slew, and three signal pins exceed the 320 ps slew
limit (377.1 ps worst). `make signoff` therefore still fails on this
line. Of its 25 project checks, 24 ended before the run was stopped: 20
passed, and the top's capture hold, clock window and hold-buffer share and
flat timing (setup -24.2 ps at SS, hold -7.6 ps at FF) failed, also listed
in signoff/pending.

Release 1.5 is the layout of commit `acf5ab7`, and it is signed off with
nothing open. It is metal revision 2 of release 1.4 (doc/eco.rst): a key
held only in entries of behavior 3 punts `sidoff` (13) in place of
`sidmiss` (9), and the IDCODE reads 0x25E0E001. It is built on 1.4's
databases with spare cells alone, and changes only M1 to M4 and V1 to V3
at both levels. One `make signoff` on a clean clone of `acf5ab7`, with the
lock beside it, in the build folder of 1.4's run, held the base to the
checksums of `eco/1.5/base.sha256` and to 1.4's passing sign-off runs,
took every stage of the change as built (the run of `bf221d0` built it,
and its stamps have not changed since), signed each revised level with a
whole `signoff run`, built the revision's hand-off views and ran every
project check, and ended with exit 0 in 59 min (runs/metal_rev2.rst). It
gave SIGNOFF PASS for `sre_slice_rev2` (29 passed) and `sre_top_rev2`
(30 passed), `frozen` and `equiv` included, and all 22 project checks
passed, the register comparison of the change and its negative test
among them. `signoff run --release`, each level with its own `--out`,
gives SIGNOFF PASS for `sre_slice_rev2` (30 passed, on the same 35 input
files byte for byte) and for `sre_top_rev2` (31 passed, `record` and `levels` included).


Release 1.4 is the layout of commit `b250b5f`, and it is signed off with
nothing open. One `make signoff RELEASE=1.4` on a clean clone of that
commit, with the lock beside it, in the build folder of the `2661c90`
run, took the slice and the top's early stages as built, redid the top's
hold ECO and everything after it, signed each level with a whole
`signoff run`, built the hand-off views and ran every project check, and
ended with exit 0 (runs/signoff.rst). It gave SIGNOFF PASS for
`sre_slice` (28 passed) and for `sre_top` (29 passed, `levels` and `lock`
included). `signoff run --release`, each level with its own `--out`,
gives SIGNOFF PASS for `sre_slice` (29 passed, on the same slice files)
and for `sre_top` (30 passed). Every project check passes, flat timing
across the hierarchy included, and [signoff/pending](signoff/pending) is
empty.

The stages come from three runs: the slice and the top up to its tree
stage from the `make signoff` run of `2661c90`, the top's tree stage to
its ECO from the `make top-gds` run of `7571947`, and the top's hold ECO
to GDS from the run of `b250b5f`. Against release 1.3 (`7ba516d`), the
top's clock tree stage now moves a register clock pin that lies more than
40 um from its leaf to a nearer leaf, which mended a clock slew of 80.6 ps
at TT (now 37.4 ps worst), and the top's hold ECO ends with rounds that
mend hold in `shift` and `mbist` (`flow/mode_hold.tcl`), which the ECOs
did not time. The top's hold at FF rose from +1.2 to +5.0 ps and flat hold
at FF from -0.4 to +2.7 ps. Three figures fell a little against 1.3: the
top's setup at SS (+21.5 against +22.1 ps, on the counter snapshot's
crossing from `ring_clk`), the slice's hold at FF (+4.1 against +4.2 ps,
the same scan hop) and the top's shift setup (+340.9 against +366.4 ps, a
half-period scan output). The header inputs of slices 3 and 7 read +4.2
and +2.7 ps of flat hold at FF, under 1.2's +4.9 ps, since their pins
have no setup room for a hold buffer and the trim leaves both late at FF
(runs/flat_timing.rst). Releases 1.0 (`81d39dd`) and 1.1 (`37b84e3`)
were not signed off, 1.2 (`567afd4`) left three project checks open, and
1.3 (`7ba516d`) one.

The figures below come from the run of commit `b250b5f`. Both levels are
signed on the concurrent MBIST workload, the heavier of the two. The
freeze candidate is the RTL of commit `6b5a5a2`, unchanged since. The
runs are listed in [runs/README.rst](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| slice cells | about 24,000 (ceiling 48,000) | 24,661 synthesized, 22,423 logic cells | slice sign-off |
| top cells of its own | about 15,000 (ceiling 30,000) | 18,337 synthesized, 17,147 logic cells | top sign-off |
| cells at all levels | about 207,000 | 196,531 logic cells, spare cells not counted | top sign-off |
| spare cells | about 1% of each level's cells, for a metal-only change | slice 240 (24 flops) in 12 clusters, top 200 (20 flops) in 10 clusters | runs/spares.rst, runs/pictures/sre_*_spares.png |
| slice outline | | die 111.132 x 127.71 um, core 108.972 x 125.55 um, 55.3% utilization | slice sign-off |
| slice outline goals | die at most 14,200 um2, height over width 1.0 to 1.3 | 14,193 um2; aspect 1.149, both pass | slice sign-off goals |
| top outline | | die 520 x 313.74 um, core 517.806 x 311.58 um, 72.7% utilization with the slices as macros | top sign-off |
| top outline goal | die at most 163,200 um2 | 163,145 um2, passes | top sign-off goals |
| setup at SS, slice | met in func, shift and mbist | +7.3 ps (func, mbist), +808.5 ps (shift) | slice sign-off |
| hold, slice | met at every corner | +4.1 ps worst (FF, every mode, a scan hop), +10.2 ps (TT) | slice sign-off |
| setup at SS, top | met | +21.5 ps (func, mbist, the counter snapshot's `ring_clk` crossing), +340.9 ps (shift) | top sign-off |
| hold, top | met | +4.0 ps worst (SS, shift, `ring_req_valid` into `ring_req_ready`), +5.0 ps (FF, every mode), +7.8 ps (TT) | top sign-off |
| slews | under 320 ps | none over at either level | sign-off electrical |
| clock slew | at most 60 ps | slice 16.1 ps; top 37.4 ps (`scan_lockup_1`; the moved pin of 2661c90 read 80.6 ps, now 18.2 ps) | sign-off clocks |
| routing | no marker | slice 0, top 0 | sign-off routing |
| DRC | clean | slice 0, top 0 judged markers | sign-off drc |
| static IR, MBIST workload | 0.5% inside the slice, 1.9% from the bumps | slice 0.19% (1.34 mV); top 0.87% (6.07 mV) | sign-off ir |
| power, MBIST workload | | slice 18.02 mW; top 155.2 mW | sign-off power |
| power and IR, line-rate workload | | on release 1.3's layouts, not run again on 1.4: slice 12.3 mW, 0.18% (1.25 mV); top 108.9 mW, VDD 0.61% (4.28 mV), VSS 0.59% (4.15 mV) | `make power-workloads POWER_WORKLOADS=workload` |
| SLVT share | at most 25% of cells | slice 13.12%, top 8.86% | `make check-slvt` |
| hold buffers | under 8% of cell area | slice 2.20% (67 hold ECO buffers), top 3.16% (263 buffers, 384 delay-cell swaps) | `make check-hold` |
| chain lengths | within 1% | 16 chains of 2,409 or 2,410 flops (spare flops included), 0.04% apart | `make check-chains` |
| chain shift on the routed netlist | every bit | slice: both chains of 2,181 flops pass, and the negative copies fail; assembled top: all 16 chains pass | `make netsim-slice-scan`, `make netsim-top-scan` |
| MBIST through the TAP, routed top | under 50,000 cycles, a stuck bit found | the bench drives the TAP from handoff/sre_top.bsdl, .icl and .pdl; done 17,990 core cycles after the request with 0 of 48 macros failed; one stuck bit (slice 5, `u_trie_level2`, word 154) fails that macro alone | `make netsim-top-mbist` |
| clock insertion and skew | registers within 42 ps of the mean | top: SS 411.5 to 468.9 ps about 441.3 ps, FF 262.1 to 315.4 ps about 291.8 ps; slice: SS 181.5 to 233.0 ps about 195.3 ps, FF 111.5 to 148.2 ps about 120.8 ps; all pass | sign-off clocks, `make check-clocks` |
| scan capture hold (own check) | no negative slack | on sign-off's extraction: slice +4.1 ps at FF (core to ring at the 200 ps ring lag), top +9.1 ps | `make check-capture` |
| flat timing, every mode | met | setup +9.7 ps at SS (func, mbist), +340.5 ps (shift); hold +2.7 ps at FF (func, mbist, `hdr7_data[5]` into slice 7), +3.7 ps (shift); slices 3 and 7 under 1.2's +4.9 ps on their header inputs (runs/flat_timing.rst) | `make check-flat` |
| throughput | 4.0 cycles per packet | 4.00 | bench `+test=workload` |
| latency | at most 18 cycles | 15 cycles | bench `+test=workload` |
| MBIST | under 50,000 cycles | 18,119 to 18,262 cycles | bench `+test=mbist` |
| testbench | every run passes on the RTL | every run passes at both levels | sign-off bench |
| gate-level simulation | every run passes | slice 24 of 24; top 24 of 24 | sign-off gatesim |
| coverage | 90% of lines and branches | slice 100% and 98.8%; top 99.4% and 98.7% | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | slice 96.7% and 100%; top 93.3% and 95%; the three top survivors are analysed in runs/mutants.rst | sign-off mutants |
| four-state simulation | no control output unknown after reset | passes | `make fourstate` |
| chain and TAP descriptions | traced from the routed netlists, driving the benches | 16 chains of 2,396 to 2,397 flops; check-chain-file passes and fails on three bad inputs; a wrong register length in the TAP description fails the MBIST bench | `make check-chain-file`, `make netsim-tap-negative` |
| hand-off views | the top's Liberty agrees with the routed top | every port group within 0.12 ps at SS, TT and FF, with the output tables measured at the pin | `make views`, `make check-views` |

Release 1.5 against release 1.4, from the `make signoff` run of `acf5ab7`
(runs/metal_rev2.rst). Every other row above holds for 1.5
unchanged (cells, outlines, SLVT share, hold buffers, chain lengths,
clock insertion, capture hold, throughput, latency and the function
checks).

| target | specification | release 1.5 | release 1.4 |
|---|---|---|---|
| frozen base | base layers, ports, pins, outline, clock tree and the masks above M4 unchanged | both levels pass `frozen`; 0 cells added, removed, resized or moved; 28 nets rerouted at the slice, 13 at the top | n/a |
| changed masks | metal and via only | M1 to M4 and V1 to V3 at both levels; every base layer, V4 and up, M5 and up the same (`make rev2-layers` at acf5ab7) | n/a |
| equivalence | the layout netlist equals the changed RTL's synthesis | `equiv` passes at both levels (164 and 724 outputs); the register comparison reads 0 of 9,282 and of 11,970 points apart, and names `sid_punt[2].D` on a copy with one spare's function inverted | n/a |
| setup at SS, slice | met | +7.3 ps (func, mbist), +808.5 ps (shift) | the same |
| hold, slice | met | +4.1 ps (FF) | the same |
| setup at SS, top | met | +21.5 ps (func, mbist), +340.2 ps (shift) | +21.5, +340.9 ps |
| hold, top | met | +4.8 ps worst (SS, shift), +4.9 ps (FF, shift), +5.0 ps (FF, func) | +4.0, +5.0, +5.0 ps |
| changed endpoints | met | slice `sid_punt[2]` +67.6 ps setup, +52.1 ps hold (flow's timing); top `u_tap.data_shift[28]`, `[29]` +432.7 / +469.3 ps setup, +79.8 / +80.5 ps hold | n/a |
| clock slew | at most 60 ps | slice 16.1 ps; top 37.4 ps | the same |
| power, IR, DRC | | slice 18.02 mW, 0.19%, 0; top 155.2 mW, 0.87%, 0 | the same |
| flat timing, every mode | met | setup +10.1 ps at SS, hold +2.9 ps at FF (func, mbist); +340.5 / +4.1 ps (shift) | +9.7 / +2.7 ps; +340.5 / +3.7 ps |
| IDCODE through the TAP, routed netlists | 0x25E0E001 | 0x25E0E001 read through the revised BSDL; MBIST passes with 0 of 48 macros failed, and the stuck bit fails its macro alone | 0x15E0E001 |
| four-state simulation | no control output unknown after reset | passes at revision 2, with IDCODE 0x25E0E001 | passes |

Release 1.5.1 against release 1.5, from its sign-off runs (runs/metal_rev2_1.rst). Every row of the two tables
above that this one does not name holds for 1.5.1 unchanged at the top, whose database is 1.5's.

| target | specification | release 1.5.1 | release 1.5 |
|---|---|---|---|
| slice's outputs at reset entry | `res_data`, `res_tag` zero while `res_valid` is low, `ring_out_data` zero while `ring_out_valid` is low | the slice's assertions pass in every bench run; on the unmended sources `+test=reset_core` fails `result_zero_while_invalid` (sign-off `faults`) | one cycle of the word about to leave at each reset entry |
| frozen base | base layers, ports, pins, outline and clock tree unchanged | slice: `frozen` passes against 1.5's rebuilt slice, 0 cells added, removed, resized or moved, 17 nets rerouted on M2 to M4, two of them losing vias to M5 and M6; top: 1.5's database byte for byte, `frozen` passes against 1.4's base | as 1.4's base |
| equivalence | the layout netlist equals the changed RTL's synthesis | `equiv` passes at both levels; the register comparison reads 0 points apart at both levels, and 154 registers on 1.5's netlist (eco/1.5.1/sre_slice_cones.txt) | the same, revision 2 |
| setup at SS, slice | met | +7.3 ps (func, mbist), +808.6 ps (shift) | +7.3, +808.5 ps |
| hold, slice | met | +4.1 ps (FF) | +4.1 ps |
| changed endpoints, slice | met | `res_data[63]` +224.4 ps setup, +21.9 ps hold; `res_tag[15]` +261.5 / +22.0 ps; `ring_out_data[63]` +3,090.3 / +7.9 ps (flow's timing) | n/a |
| setup and hold, top | met | setup +21.5 ps at SS (func, mbist), +340.2 ps (shift); hold +4.8 ps (SS, shift), +4.9 ps (FF, shift), +5.0 ps (FF, func) | +21.5 ps; +4.8 ps (SS, shift) |
| power, IR, DRC, slice | | 18.02 mW, 0.19%, 0 | the same |
| power, IR, DRC, top | | 155.2 mW, 0.87%, 0 | the same |
| top's crossing waiver of the result word | the three tied bits | `res_data[50]` to `[52]` of each slice; `crossings` passes | every bit |
| hand-off views | the top's Liberty agrees with the routed top as signed, with 5% OCV | every port group within 2 ps of the routed top without OCV at SS, TT and FF (`make check-views`); the models carry no OCV and read up to 54.9 ps kinder in setup and 47.7 ps in hold at SS than the top with its sign-off derates (headers 16.2 / 16.2 ps at SS, 10.6 / 11.0 ps at FF; results 35.1 / 33.2 ps at SS, on 1.4's rebuilt levels), listed in signoff/pending | within 0.12 ps of the top without OCV |
| project checks | pass | 24 of 24, the register comparisons and their negative test, the layer comparison and `views-ocv-gap` among them | 22 of 22 |
| `signoff run --release` | SIGNOFF PASS | slice PASS (31 passed); top not run | PASS at both levels |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. It also uses Yosys (with
`read_slang`), OpenROAD, Verilator, KLayout's Python, ImageMagick's
`convert`, Icarus Verilog, GNU make and the ASAP7 platform of OpenROAD-flow-scripts as
installed in `$FLOW_HOME/platforms/asap7`. No file of the kit is copied into
the repository.

## Building and testing

`build/` holds every output. It may be a link to a larger disk.

| command | what it does |
|---|---|
| `make ci` | the landing checks: model self-tests, the four-state simulation, `signoff run --only lock,design,bench,coverage,mutants,faults` at both levels (the slice's ring bench among the benches, and its fault that loses the ring node's reset of `ring_out_valid`), the slice's flow through placement with its floorplan check, `signoff run --early` on the placed slice and on the top's synthesized netlist (without slice views, so paths through the slices are left to `make signoff`) |
| `make signoff` | release 1.6 from this checkout: both levels to GDS, the slice's views, a whole `signoff run` of each level, the hand-off views and every project check side by side; times each step in build/signoff_times.txt; fails on a miss that is not in signoff/pending (outside CI); its `--record` renews the `sre_slice` and `sre_top` rows of runs/signoff.csv, which hold release 1.4's figures until a 1.6 layout is signed |
| `make release-1.5.1`, `make release-1.5`, `make release-1.4` | an earlier release from its own commit (aadddad, acf5ab7, b250b5f), which signs its own levels (`sre_slice_rev2_1` and `sre_top_rev2_1`, `sre_slice_rev2` and `sre_top_rev2`, `sre_slice` and `sre_top`) in a tree beside this checkout (`../anhydrite-sre-1.5`, `RELEASE_TREES`) with a build folder of its own (`build/releases/1.5`, `RELEASE_BUILDS`), by that commit's `make signoff`; 1.5 builds and signs 1.4's levels first where its build folder lacks them |
| `make model` | the reference model's self-tests |
| `make slice-place`, `make top-place` | synthesis, scan flop swap, floorplan, power grid, taps, global and detailed placement of a level |
| `make slice-gds`, `make top-gds` | a level through scan stitching, clock tree, capture repair, routing and fill to GDS |
| `make slice-abstract` | the routed slice's LEF abstract and Liberty at SS, TT and FF |
| `make views`, `make check-views` | the hand-off views of both levels in build/handoff with their manifest, and the top's Liberty read back against the routed top |
| `make handoff`, `make check-chain-file` | the chain file traced from the routed netlists and the TAP facts from handoff/sre_top.bsdl, .icl and .pdl, and the chain file held to the netlists |
| `make checks`, `make netsim`, `make fourstate` | the project's own checks, the gate-level scan and MBIST benches, the four-state simulation |
| `make check-boundary` | every slice pin timed in the top's view, with the slice's views as sign-off reads them, and flat, setup at SS and hold at FF in each mode; fails where the view is more than 1 ps kinder (runs/flat_timing.rst) |
| `make check-bumps` | holds signoff/sre_top_bumps.toml, the feed points under the bumps, to the top's power grid |
| `make slice-check-floorplan` | holds the placed slice to its floorplan and scan targets |
| `make pictures` | the layout pictures in runs/pictures |
| `make power-workloads` | power and IR of the line-rate and MBIST workloads at both levels, each run in build/power |
| `make power-breakdown` | a sign-off power run broken down by group of cells, kind, threshold flavour and clock-gating state (`POWER_RUN`, `POWER_LAYOUT`, `POWER_SLICE_RUN`; runs/power_ir.rst) |
| `make clock-power` | the clock network's power at the tree stage on placement parasitics, with each clock gate at its enable rate in the line-rate run |
| `make gating-equiv` | each clock-gated module proved equal, register by register, to its mux-enabled form; `make gating-equiv-negative` must fail on two wrong gates |
| `make ring-bench` | the slice's ring bench (tests/sre_slice_ring_tb.sv) alone, from a random start; sign-off runs it for coverage and mutants, and the slice's `[[fault]]` that loses the ring node's reset of `ring_out_valid` runs it through this target |
| `make reset-zero-negative` | the top bench on copies of the result formatter and ring node taken back to data flops that load at the reset edge (tests/cases/reset_zero_unmended.patch); its reset_all and reset_core runs must fail the slice's assertions that res_data, res_tag and ring_out_data are zero while their valid is low |

The test command is `make ci`, which `.ci/run` calls.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/slice, rtl/top, rtl/common | the RTL, one module per file |
| rtl/macros | behavioural models of the two SRAM macros |
| eco | the patches and spare-cell edits of metal revision 2 (eco/1.5, built by `make release-1.5`), and the checksums of a release's databases that a later metal revision starts from |
| designs | the slice's design file |
| model | the reference model and its self-tests |
| tb | the top-level testbench and the four-state bench |
| tests/cases | test inputs written for the project, such as the patch that takes the result and ring frame reset terms out for `make reset-zero-negative` |
| tests | the slice's ring bench, which sweeps a ring reset across frame exchanges at the slice's own ring pins, and in tests/faults the patches of sign-off's `[[fault]]` entries |
| netsim | the gate-level scan shift and MBIST benches of the layout netlists |
| handoff | the chain file and TAP fact generators, and the TAP's BSDL, ICL and PDL descriptions |
| checks | the project's own checks of the layouts, each with a negative test |
| constraints | SDC by level and mode (func, shift, mbist, and capture for the project's own check) |
| flow | Yosys and OpenROAD scripts, one per stage |
| signoff | the specification's limits and the sign-off configurations |
| doc | the specification, plan, review, constraints and integration notes |
| runs | the table of runs, their records and the layout pictures |
