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

`make signoff` at this commit builds release 1.5.1: metal revision 2.1
(eco/1.5.1) on release 1.5's slice, which clears the slice's result word
and ring frame at reset entry, with release 1.5's top around it. It
rebuilds releases 1.4 and 1.5 first where they are not built, and signs
revision 2.1 at both levels. `make signoff RELEASE=1.5` and `RELEASE=1.4`
build the earlier releases. The run of release 1.5.1 and its figures are
recorded in runs/metal_rev2_1.rst of the main line, which also holds the
project's state after it. What follows is release 1.4's and 1.5's.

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

Release 1.5 is metal revision 2 of release 1.4 (doc/eco.rst): a key held
only in entries of behavior 3 punts `sidoff` (13) in place of `sidmiss`
(9), and the IDCODE reads 0x25E0E001. It is built on 1.4's databases
with spare cells alone, and changes only M1 to M4 and V1 to V3 at both
levels. It is signed at both levels but not yet released. One `make
signoff` on a clone of commit `d795bbb`, with the lock beside it, in
1.4's build folder, held the base to the checksums of
`eco/1.5/base.sha256` and to 1.4's passing sign-off runs, applied the
change at both levels and signed it: SIGNOFF PASS for `sre_slice_rev2`
(29 passed) and `sre_top_rev2` (30 passed), `frozen` and `equiv`
included. Nineteen of its 21 project checks passed on the revision's
layouts, the gate-level TAP bench reading 0x25E0E001 among them, but the
run ended with exit 1 on the two register-comparison checks of the
change: their Yosys comparisons read 0 registers apart on the layout
netlists and 1 (`sid_punt[2]`) on the damaged copy, as they must, and the
make recipes around them failed. Commits `3472206` and `c805533` fix them,
and by hand `make rev2-check` then passes at both levels and its negative
test fails the damaged copy on `sid_punt[2]`. `signoff
run --release` passes for `sre_slice_rev2` (30 passed); the top's was
stopped before its DRC ended, every other check having passed
(runs/metal_rev2.rst). Release 1.5 needs `make signoff` at the fixed commit
with exit 0. `make signoff` builds release 1.5, and
`make signoff RELEASE=1.4` builds and signs release 1.4 alone.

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

Metal revision 2 (release 1.5, not yet released) against release 1.4,
from the `make signoff` run of `d795bbb` (runs/metal_rev2.rst). Every other row above holds for 1.5
unchanged (cells, outlines, SLVT share, hold buffers, chain lengths,
clock insertion, capture hold, throughput, latency and the function
checks).

| target | specification | release 1.5 | release 1.4 |
|---|---|---|---|
| frozen base | base layers, ports, pins, outline, clock tree and the masks above M4 unchanged | both levels pass `frozen`; 0 cells added, removed, resized or moved; 28 nets rerouted at the slice, 13 at the top | n/a |
| changed masks | metal and via only | M1 to M4 and V1 to V3 at both levels; every base layer, V4 and up, M5 and up the same (`make rev2-layers`) | n/a |
| equivalence | the layout netlist equals the changed RTL's synthesis | `equiv` passes at both levels (164 and 724 outputs); the register comparison reads 0 registers apart at the slice (its make recipe failed at d795bbb, see above) | n/a |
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
| `make ci` | the landing checks: model self-tests, the four-state simulation, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice's flow through placement with its floorplan check, `signoff run --early` on the placed slice and on the top's synthesized netlist (without slice views, so paths through the slices are left to `make signoff`) |
| `make signoff` | release 1.5: release 1.4's levels built or taken as built and held to `eco/1.5/base.sha256`, metal revision 2 at both levels, a whole `signoff run` of each revised level, its hand-off views and every project check on it (`METAL_REVISION=2`); fails on a miss that is not in signoff/pending (outside CI) |
| `make signoff RELEASE=1.4` | release 1.4: both levels to GDS, the slice's views, a whole `signoff run` of each level, the hand-off views and every project check side by side; times each step in build/signoff_times.txt |
| `make model` | the reference model's self-tests |
| `make slice-place`, `make top-place` | synthesis, scan flop swap, floorplan, power grid, taps, global and detailed placement of a level |
| `make slice-gds`, `make top-gds` | a level through scan stitching, clock tree, capture repair, routing and fill to GDS |
| `make slice-abstract` | the routed slice's LEF abstract and Liberty at SS, TT and FF |
| `make views`, `make check-views` | the hand-off views of both levels in build/handoff with their manifest, and the top's Liberty read back against the routed top |
| `make handoff`, `make check-chain-file` | the chain file traced from the routed netlists and the TAP facts from handoff/sre_top.bsdl, .icl and .pdl, and the chain file held to the netlists |
| `make checks`, `make netsim`, `make fourstate` | the project's own checks, the gate-level scan and MBIST benches, the four-state simulation |
| `make check-bumps` | holds signoff/sre_top_bumps.toml, the feed points under the bumps, to the top's power grid |
| `make slice-check-floorplan` | holds the placed slice to its floorplan and scan targets |
| `make pictures` | the layout pictures in runs/pictures |
| `make power-workloads` | power and IR of the line-rate and MBIST workloads at both levels, each run in build/power |
| `make rev2-sources`, `make slice-rev2`, `make top-rev2` | metal revision 2 on the released levels: the patched sources, the changed synthesis, the register comparison, the spare-cell ECO with its held-net route, the layer comparison and the views (doc/eco.rst) |
| `make METAL_REVISION=2 ...` | the project checks, gate-level benches, capture check, four-state bench and hand-off views of metal revision 2's layouts and sign-off runs, in folders of their own (`flow/revision.mk`); `make rev2-pictures` draws the used spare cells |

The test command is `make ci`, which `.ci/run` calls.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/slice, rtl/top, rtl/common | the RTL, one module per file |
| rtl/macros | behavioural models of the two SRAM macros |
| eco | the patches and spare-cell edits of a metal-only change (eco/1.5, metal revision 2) |
| designs | the design files of the slice and of metal revision 2 at both levels |
| model | the reference model and its self-tests |
| tb | the top-level testbench and the four-state bench |
| netsim | the gate-level scan shift and MBIST benches of the layout netlists |
| handoff | the chain file and TAP fact generators, and the TAP's BSDL, ICL and PDL descriptions |
| checks | the project's own checks of the layouts, each with a negative test |
| constraints | SDC by level and mode (func, shift, mbist, and capture for the project's own check) |
| flow | Yosys and OpenROAD scripts, one per stage |
| signoff | the specification's limits and the sign-off configurations |
| doc | the specification, plan, review, constraints and integration notes |
| runs | the table of runs, their records and the layout pictures |
