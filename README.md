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

Both levels are signed off by `signoff`, and one project check is open.
One `make signoff` on a clean clone of commit `7ba516d`, with the lock
beside it, built both levels, signed each with a whole `signoff run`, built
the hand-off views and ran the project's own checks (runs/signoff.rst). It
gave SIGNOFF PASS for `sre_slice` (28 passed) and for `sre_top` (29
passed, `levels` and `lock` included). Release 1.3 is the layout of commit
`7ba516d` from that run: `signoff run --release`, each level with its own
`--out`, gives SIGNOFF PASS for `sre_slice` (29 passed) and for `sre_top`
(30 passed). Releases 1.0 (`81d39dd`) and 1.1 (`37b84e3`) were not
signed off, and release 1.2 (`567afd4`) left three project checks open.

Both levels now carry spare cells in their base layers for a metal-only
change (240 in the slice, 200 in the top, doc/eco.rst), the lockup
latches and slices are balanced at SS and FF together, the hold ECO sizes
the top's port inputs, and the top's model measures its output tables at
the pin. The clock tree and view checks, open in 1.2, now pass, and flat
setup passes in every mode.

The open check is flat timing across both levels. It meets setup in every
mode (+2.2 ps at SS), but misses hold at FF in `func` and `mbist` by 0.4 ps
on `hdr3_data[208]` into slice 3, where the top's own view reads +1.5 ps.
Slice 3's clock branch is mostly wire, and its registers arrive 31.2 ps
after the top registers' mean at FF against 17.0 ps at SS. The ECO's trim
stops at its early limit at SS and cannot take it further at FF, and its
header pins have no setup room for a hold buffer. The item is in
[signoff/pending](signoff/pending) with its figure and cause. Every other
project check passes, but `make signoff` ended with make's error: the
negative test of the layout checks stopped when its damage script tried to
swap a spare cell, which is `dont_touch`. The script now leaves those cells
alone (commit `bb04be0`), and on the same layouts `make checks-negative`
passes.

Two candidates for release 1.4 have been built, each by one `make signoff`
on a clean clone into an empty build folder with the lock beside it
(runs/signoff.rst). On `5bd0f0d` each slice's clock branch has its delay
buffers spread along the way from its tap and the tree edits time the
clock wires at their routed figures, so the ECO's trim left every slice
inside its window at SS and FF (runs/clock_balance.rst). Its top failed
sign-off on hold at FF, by 9.2 ps on two scan inputs, and flat hold on the
header inputs fell to -3.0 ps, because the slice's view is about 10.5 ps
kinder than flat timing at its header pins (runs/flat_timing.rst). The
hold ECO then put a top register's buffer beside the register and
repaired slice pins to 16 ps in the top's view.

The second candidate, `2661c90`, carries those changes. Its slice passes
sign-off (28 passed) and `--release` (29 passed), with setup +7.3 ps at SS
and hold +4.1 ps at FF. Its top passes every check but one: the clock slew
of a single register pin, 80.6 ps at TT against 60, on a leaf that the
tree builder strung across about 185 um between two registers. Setup is +17.2 ps
at SS and hold +5.5 ps at FF, and every project check passes, flat timing
included (setup +8.6 ps, hold +3.1 ps, the header inputs of slices 3 and 7
short of 1.2's +4.9 ps). The tree stage now moves a register clock pin that
lies more than 40 um from its leaf buffer to the nearest leaf of its clock
(`flow/top_tree_edits.tcl`), which at the top of 2661c90 moves exactly
those two pins. The top has been rebuilt from its tree stage in the
same build folder at `7571947` (runs/signoff.rst). Release 1.4 needs that
layout signed off by `make signoff`, so 1.3 stays the signed-off release.

Metal revision 2 (release 1.5, doc/eco.rst) is on its way: a disabled SID
entry punts `sidoff` (13) and the IDCODE version becomes 2. The
specification, model and bench carry both revisions, the RTL change is the
patch `eco/1.5/rtl.patch`, and the metal-only ECO was tried at both levels
on the `5bd0f0d` candidate (runs/function_rev2.rst, runs/metal_rev2.rst).
It is not built on release 1.4 yet.

The figures below come from the run of commit `7ba516d`. Both levels are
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
| setup at SS, slice | met in func, shift and mbist | +6.7 ps (func, mbist), +808.7 ps (shift) | slice sign-off |
| hold, slice | met at every corner | +4.2 ps worst (FF, every mode, a scan hop), +9.8 ps (TT) | slice sign-off |
| setup at SS, top | met | +22.1 ps (func, mbist), +366.4 ps (shift) | top sign-off |
| hold, top | met | +1.2 ps worst (FF, func and mbist, `hdr3_data[208]` into slice 3), +2.3 ps (FF, shift), +5.0 ps (TT) | top sign-off |
| slews | under 320 ps | none over at either level | sign-off electrical |
| clock slew | at most 60 ps | slice 16.2 ps; top 24.9 ps | sign-off clocks |
| routing | no marker | slice 0, top 0 | sign-off routing |
| DRC | clean | slice 0, top 0 judged markers | sign-off drc |
| static IR, MBIST workload | 0.5% inside the slice, 1.9% from the bumps | slice 0.19% (1.3 mV); top 0.86% (6.0 mV) | sign-off ir |
| power, MBIST workload | | slice 17.92 mW; top 154.4 mW | sign-off power |
| power and IR, line-rate workload | | slice 12.3 mW, 0.18% (1.25 mV); top 108.9 mW, VDD 0.61% (4.28 mV), VSS 0.59% (4.15 mV) | `make power-workloads POWER_WORKLOADS=workload` |
| SLVT share | at most 25% of cells | slice 13.12%, top 8.75% | `make check-slvt` |
| hold buffers | under 8% of cell area | slice 2.08%, top 2.79% | `make check-hold` |
| chain lengths | within 1% | 16 chains of 2,409 or 2,410 flops (spare flops included), 0.04% apart | `make check-chains` |
| chain shift on the routed netlist | every bit | slice: both chains of 2,181 flops pass, and the negative copies fail; assembled top: all 16 chains pass | `make netsim-slice-scan`, `make netsim-top-scan` |
| MBIST through the TAP, routed top | under 50,000 cycles, a stuck bit found | the bench drives the TAP from handoff/sre_top.bsdl, .icl and .pdl; done 17,990 core cycles after the request with 0 of 48 macros failed; one stuck bit (slice 5, `u_trie_level2`, word 154) fails that macro alone | `make netsim-top-mbist` |
| clock insertion and skew | registers within 42 ps of the mean | top, latches included: SS 411.2 to 464.1 ps about 434.0 ps, FF 257.8 to 301.5 ps about 284.5 ps (`scan_lockup_12` -13.7 ps at FF, was -50.2); slice: SS 181.4 to 232.8 ps about 195.2 ps, FF 111.4 to 147.8 ps about 120.7 ps; all pass | sign-off clocks, `make check-clocks` |
| scan capture hold (own check) | no negative slack | on sign-off's extraction: slice +4.1 ps at FF (core to ring at the 200 ps ring lag), top +1.9 ps | `make check-capture` |
| flat timing, every mode | met | setup met in every mode (+2.2 ps at SS); hold -0.4 ps at FF in func and mbist on `hdr3_data[208]` into slice 3, +0.6 ps in shift; in pending | `make check-flat` |
| throughput | 4.0 cycles per packet | 4.00 | bench `+test=workload` |
| latency | at most 18 cycles | 15 cycles | bench `+test=workload` |
| MBIST | under 50,000 cycles | 18,119 to 18,262 cycles | bench `+test=mbist` |
| testbench | every run passes on the RTL | every run passes at both levels | sign-off bench |
| gate-level simulation | every run passes | slice 24 of 24; top 24 of 24 | sign-off gatesim |
| coverage | 90% of lines and branches | slice 100% and 98.8%; top 99.4% and 98.7% | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | slice 96.7% and 100%; top 93.3% and 95%; the three top survivors are analysed in runs/mutants.rst | sign-off mutants |
| four-state simulation | no control output unknown after reset | passes | `make fourstate` |
| chain and TAP descriptions | traced from the routed netlists, driving the benches | 16 chains of 2,396 to 2,397 flops; check-chain-file passes and fails on three bad inputs; a wrong register length in the TAP description fails the MBIST bench | `make check-chain-file`, `make netsim-tap-negative` |
| hand-off views | the top's Liberty agrees with the routed top | every port group within 0.1 ps at SS, TT and FF (`scan_out[8]` was 4.6 ps off on 1.2), with the output tables measured at the pin | `make views`, `make check-views` |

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
| `make signoff` | both levels to GDS, the slice's views, a whole `signoff run` of each level, and every project check side by side; times each step in build/signoff_times.txt and fails on a miss that is not in signoff/pending (outside CI) |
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
