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

## Status

The block is **not signed off**, and neither release 1.0 nor release 1.1
is signed off. One `make signoff` on a clean clone of commit `37b84e3`
built both levels, signed each with a whole `signoff run`, built the
hand-off views and ran every project check (3 h 34 min, runs/signoff.rst).
The slice ends SIGNOFF OPEN with one open item: the locked `slice_aspect`
goal names the figures `height_um` and `width_um`, which no run measures
(by the run's `die_height_um` and `die_width_um` the aspect is 1.149,
inside 1.0 to 1.3). The top ends SIGNOFF OPEN with 27 checks passed. Its
setup and hold now pass in every mode and at every corner, and its only
open item is `levels`, which stays open while the slice is.

Two of the project's own checks fail on that run. Flat timing misses by
3.1 ps of hold at FF on header inputs of slice 7, which flat timing reads
3.2 to 3.4 ps worse than the top's view and which have no setup room for
a buffer, and by 1.6 ps of setup at SS on a scan input into a top register,
whose port budget flat timing counts from a register inside a slice. The
top's scan capture check missed by 4.9 ps of hold at FF on one crossing
from the ring master into the core. It read placement parasitics on the
routed layout, where the hold ECO's clock mark on two nets of the test
clock mux changes their wire model. The check now reads sign-off's
extraction, and run again on the same layouts it passes the top (+10.3
ps) and finds the slice 0.8 ps short on one crossing from its core into
its ring node. Each is in [signoff/pending](signoff/pending) with its
figure and cause, and runs/signoff.rst gives the analysis and the fixes
that were timed but not built.

Release 1.1 is the layout of commit `37b84e3` from that run, and it is not
signed off: `signoff run --release` gives SIGNOFF FAIL for the slice
(goals, 27 passed) and for the top (levels alone, 28 passed). Release 1.0
was the layout of commit `81d39dd`, whose top missed hold.

This pass closed the top's hold. The top's ECO now swaps the cells on its
side of every path into a slice to faster flavours, since flat timing reads
such setup about 26 ps worse than the top's view, and a new hold-ECO stage
puts a buffer ahead of each endpoint still short of hold at FF and routes
every signal net again from the global route's guides, which the
incremental router could not do on the read-back layout. The timing
models of both levels now come as a pair at each corner, with a min
library that carries each output's earliest clock-to-output, and the
view check passes within 2 ps at SS, TT and FF.

The figures below come from that run of commit `37b84e3`. Both levels are
signed on the concurrent MBIST workload, the heavier of the two. The
freeze candidate is the RTL of commit `6b5a5a2`, unchanged since. The
runs are listed in [runs/README.rst](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| slice cells | about 24,000 (ceiling 48,000) | 24,661 synthesized, 22,423 logic cells | slice sign-off |
| top cells of its own | about 15,000 (ceiling 30,000) | 18,337 synthesized, 17,147 logic cells | top sign-off |
| cells at all levels | about 207,000 | 196,531 | top sign-off |
| slice outline | | die 111.132 x 127.71 um, core 108.972 x 125.55 um, 55.0% utilization | slice sign-off |
| slice outline goals | die at most 14,200 um2, height over width 1.0 to 1.3 | 14,193 um2; aspect 1.149 by die_height_um / die_width_um, but the locked formula names figures no run gives, in pending | slice sign-off goals |
| top outline | | die 520 x 313.74 um, core 517.806 x 311.58 um, 72.7% utilization with the slices as macros | top sign-off |
| top outline goal | die at most 163,200 um2 | 163,145 um2, passes | top sign-off goals |
| setup at SS, slice | met in func, shift and mbist | +0.4 ps (func, mbist), +812.7 ps (shift) | slice sign-off |
| hold, slice | met at every corner | +2.7 ps worst (FF) | slice sign-off |
| setup at SS, top | met | +11.5 ps (func, mbist), +358.1 ps (shift) | top sign-off |
| hold, top | met | +0.8 ps worst (FF, func and mbist), +1.9 ps (FF, shift), +10.2 ps (TT) | top sign-off |
| slews | under 320 ps | none over at either level | sign-off electrical |
| clock slew | at most 60 ps | slice 15.7 ps; top 35.6 ps | sign-off clocks |
| routing | no marker | slice 0, top 0 | sign-off routing |
| DRC | clean | slice 0, top 0 judged markers | sign-off drc |
| static IR, MBIST workload | 0.5% inside the slice, 1.9% from the bumps | slice 0.17% (1.2 mV); top 1.60% (11.2 mV) | sign-off ir |
| power, MBIST workload | | slice 17.85 mW; top 153.7 mW | sign-off power |
| power, line-rate workload | | slice 12.23 mW (layout of `81d39dd`, the same slice flow) | `signoff run --only power,ir -D workload=test=workload` |
| SLVT share | at most 25% of cells | slice 13.42%, top 7.97% | `make check-slvt` |
| hold buffers | under 8% of cell area | slice 2.02%, top 3.07% | `make check-hold` |
| chain lengths | within 1% | 16 chains of 2,396 or 2,397 flops, 0.04% apart | `make check-chains` |
| chain shift on the routed netlist | every bit | slice: both chains of 2,169 flops pass, and the negative copies fail; assembled top: all 16 chains pass (4,858 shifts) | `make netsim-slice-scan`, `make netsim-top-scan` |
| MBIST through the TAP, routed top | under 50,000 cycles, a stuck bit found | the bench drives the TAP from handoff/sre_top.bsdl, .icl and .pdl; done 17,990 core cycles after the request with 0 of 48 macros failed; one stuck bit (slice 5, `u_trie_level2`, word 154) fails that macro alone | `make netsim-top-mbist` |
| clock insertion and skew | registers within 42 ps of the mean | slice 181.3 to 228.0 ps about 193.5 ps at SS; top 384.6 to 454.1 ps about 414.4 ps; port skew slice 34.4 ps, top 56.4 ps | sign-off clocks, `make check-clocks` |
| scan capture hold (own check) | no negative slack | on sign-off's extraction (the check since the run, run again on its layouts): slice -0.8 ps at FF on one core-to-ring crossing, top +10.3 ps; on placement estimates in the run: slice passes, top -4.9 ps; in pending | `make check-capture` |
| flat timing, every mode | met | hold -3.1 ps at FF (func, mbist) and -1.3 ps (shift) on slice 7's header inputs; setup -1.6 ps at SS (func, mbist) on `scan_in[14]` into a top register; in pending | `make check-flat` |
| throughput | 4.0 cycles per packet | 4.00 | bench `+test=workload` |
| latency | at most 18 cycles | 15 cycles | bench `+test=workload` |
| MBIST | under 50,000 cycles | 18,119 to 18,262 cycles | bench `+test=mbist` |
| testbench | every run passes on the RTL | every run passes at both levels | sign-off bench |
| gate-level simulation | every run passes | slice 24 of 24; top 24 of 24, and the same with the bench's reset release checks of commit 23f52cc on the same layouts | sign-off gatesim |
| coverage | 90% of lines and branches | slice 100% and 98.8%; top 99.4% and 98.7% | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | slice 96.7% and 100%; top 93.3% and 95%; the three top survivors are analysed in runs/mutants.rst | sign-off mutants |
| four-state simulation | no control output unknown after reset | passes | `make fourstate` |
| chain and TAP descriptions | traced from the routed netlists, driving the benches | 16 chains of 2,396 to 2,397 flops; check-chain-file passes and fails on three bad inputs; a wrong register length in the TAP description fails the MBIST bench | `make check-chain-file`, `make netsim-tap-negative` |
| hand-off views | the top's Liberty agrees with the routed top | every figure within 2 ps at SS, TT and FF, read as max and min library pairs | `make views`, `make check-views` |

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

The test command is `make ci`, which `.ci/run` calls.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/slice, rtl/top, rtl/common | the RTL, one module per file |
| rtl/macros | behavioural models of the two SRAM macros |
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
