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

The block is **not signed off**, and release 1.0 is not signed off. One
`make signoff` on a clean clone of commit `81d39dd` built both levels,
signed each with a whole `signoff run`, built the hand-off views and ran
every project check (2 h 42 min, runs/signoff.rst). The slice ends
SIGNOFF OPEN with one open item: the locked `slice_aspect` goal names the
figures `height_um` and `width_um`, which no run measures (by the run's
`die_height_um` and `die_width_um` the aspect is 1.149, inside 1.0 to 1.3).
The top ends SIGNOFF FAIL with 26 checks passed: hold misses by 5.2 ps at
FF on 63 endpoints, port inputs into top registers and the header inputs
of slices 0 and 1, and `levels` stays open while the slice is. Release
1.0 is the layout of commit `81d39dd` from that run, and it is not signed
off: `signoff run --release` gives SIGNOFF FAIL for the slice (goals, 27
passed) and for the top (slack and levels, 27 passed), and both match the
run's record. Every open item is in [signoff/pending](signoff/pending) with
its figure and cause.

This pass found why the flow and sign-off disagreed on the top's input
hold. Every port delay counts from the register nearest the clock mean,
picked as the SDC is read, and the flow read its SDC before any wires,
so the pick fell on a lockup latch at the end of a long leaf wire, 11 ps
late at FF. Each stage now reads the SDC after its wires, and the flow's
last ECO reads the same hold as sign-off within 0.5 ps. The top's lockup
latches now hang on chains of their own, which closed the clock tree
check (skew 97.7 to 68.4 ps) and the clock slew at TT (65.2 to 36.5 ps),
and the paths into the slices' ring domains get 20 ps more hold at global
route, which removed the flat ring path miss. What remains is the place
of the slices' clocks: routing left slices 0, 1 and 5 about 50 ps late
against the top's registers, and the ECO's threshold-voltage trim brings
them only to 12 to 16 ps late (runs/signoff.rst).

The figures below come from that run of commit `81d39dd`, the sixth slice
and fifth top. Both levels are signed on the concurrent MBIST workload,
the heavier of the two. The freeze candidate is the RTL of commit
`6b5a5a2`, unchanged since. The runs are listed in
[runs/README.rst](runs/README.rst).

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
| setup at SS, top | met | +15.0 ps (func, mbist), +356.4 ps (shift) | top sign-off |
| hold, top | met | -5.2 ps at FF (63 endpoints) and -1.1 ps at TT (1), in pending | top sign-off |
| slews | under 320 ps | none over at either level | sign-off electrical |
| clock slew | at most 60 ps | slice 15.7 ps; top 36.5 ps (TT) | sign-off clocks |
| routing | no marker | slice 0, top 0 | sign-off routing |
| DRC | clean | slice 0, top 0 judged markers | sign-off drc |
| static IR, MBIST workload | 0.5% inside the slice, 1.9% from the bumps | slice 0.17% (1.2 mV); top 1.59% (11.2 mV, VSS) | sign-off ir |
| power, MBIST workload | | slice 17.85 mW; top 153.7 mW | sign-off power |
| power, line-rate workload | | slice 12.23 mW | `signoff run --only power,ir -D workload=test=workload` |
| SLVT share | at most 25% of cells | slice 13.42%, top 7.60% | `make check-slvt` |
| hold buffers | under 8% of cell area | slice 2.02%, top 3.08% | `make check-hold` |
| chain lengths | within 1% | 16 chains of 2,396 or 2,397 flops, 0.04% apart | `make check-chains` |
| chain shift on the routed netlist | every bit | slice: both chains of 2,169 flops pass, and the negative copies fail; assembled top: all 16 chains pass (4,858 shifts) | `make netsim-slice-scan`, `make netsim-top-scan` |
| MBIST through the TAP, routed top | under 50,000 cycles, a stuck bit found | the bench drives the TAP from handoff/sre_top.bsdl, .icl and .pdl; done 17,990 core cycles after the request with 0 of 48 macros failed; one stuck bit (slice 5, `u_trie_level2`, word 154) fails that macro alone | `make netsim-top-mbist` |
| clock insertion and skew | registers within 42 ps of the mean | slice 181.3 to 228.0 ps about 193.5 ps at SS; top 384.5 to 452.9 ps about 414.0 ps; port skew slice 34.4 ps, top 56.5 ps | sign-off clocks, `make check-clocks` |
| scan capture hold (own check) | no negative slack | slice and top pass | `make check-capture` |
| flat timing, every mode | met | setup -2.0 ps at SS (func, mbist) and hold -6.1 ps at FF, both on slices' header inputs; shift -5.0 ps at FF; in pending | `make check-flat` |
| throughput | 4.0 cycles per packet | 4.00 | bench `+test=workload` |
| latency | at most 18 cycles | 15 cycles | bench `+test=workload` |
| MBIST | under 50,000 cycles | 18,119 to 18,262 cycles | bench `+test=mbist` |
| testbench | every run passes on the RTL | every run passes at both levels | sign-off bench |
| gate-level simulation | every run passes | slice 24 of 24; top 24 of 24 | sign-off gatesim |
| coverage | 90% of lines and branches | slice 100% and 98.8%; top 99.4% and 98.7% | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | slice 96.7% and 100%; top 93.3% and 95% | sign-off mutants |
| four-state simulation | no control output unknown after reset | passes | `make fourstate` |
| chain and TAP descriptions | traced from the routed netlists, driving the benches | 16 chains of 2,396 to 2,397 flops; check-chain-file passes and fails on three bad inputs; a wrong register length in the TAP description fails the MBIST bench | `make check-chain-file`, `make netsim-tap-negative` |
| hand-off views | the top's Liberty agrees with the routed top | maxima, inputs, hold checks and insertions within 2 ps; minimum clock-to-output 6.2 to 26.3 ps over the routed top (one arc an output), in pending | `make views`, `make check-views` |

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
