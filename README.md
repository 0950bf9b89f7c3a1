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

![The top after placement: two rows of four slices facing the spine](runs/pictures/sre_top_placed.png)

The interface specification is [doc/interface.rst](doc/interface.rst), the
plan with its floorplan, clocking and budgets is [doc/plan.rst](doc/plan.rst),
and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. Both levels are placed at full size, timing
at placement meets the period at SS at both levels, and the testbench passes
on the RTL with coverage and mutants above their bars. Clock trees, scan stitching, routing, GDS, the hand-off views and
the whole `signoff` run at each level are not done yet, so no SIGNOFF PASS
exists. The slice has a first clock tree, which misses setup by 1.6 ps at SS
and leaves the scan capture crossings failing hold (runs/cts.rst). Placement figures come from commit `7e0b17a` (the slice's flow rerun from a
clean checkout of it, the top placed with the same scripts), and the bench,
coverage and mutant figures from the testbench of the latest commit, with
the RTL unchanged since `44ac956`. The runs are named in
[runs/README.rst](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| slice cells | about 24,000 (ceiling 48,000) | 24,580 synthesized, LOCATORS = 16 | runs/locators.rst |
| top cells of its own | about 15,000 (ceiling 30,000) | 18,352 synthesized | runs/placement.rst |
| placed WNS at SS, slice | no worse than -42 ps at placement | +37.2 ps, TNS 0 | runs/placement.rst |
| placed WNS at SS, top | no worse than -42 ps at placement | +12.1 ps, TNS 0, no slew or load violation | runs/placement.rst |
| slice utilization | 53% | 53.5% after placement | runs/placement.rst |
| throughput | 4.0 cycles per packet | 4.00 (worst slice, steady state) | bench `+test=workload` |
| latency | at most 18 cycles | 15 cycles, the same for every packet | bench `+test=workload` |
| MBIST | under 50,000 cycles | 18,166 to 18,357 cycles to done as first seen by the TAP's poll | bench `+test=mbist`, `+test=mbist_idle` |
| trie level address to address | at most two cycles | asserted in `sre_trie` on every run | bench |
| SLVT share | at most 25% of cells | 23.4% of the slice at synthesis | runs/placement.rst |
| timing in func, shift, mbist at SS and FF | closed | not run (needs the routed database) | open |
| hold buffers | under 8% of cell area | not measured (no clock tree yet) | open |
| chain lengths | within 1% | not measured (chains not stitched) | open |
| static IR | 3% per rail at 1.25x the heavier workload | not measured | open |
| testbench | every run passes on the RTL | 12 of 12 at both levels, 27.9 s of simulation | `signoff run --only bench` |
| coverage | 90% of lines and branches | top 99.4% and 98.8%, slice 100% and 98.8% | `signoff run --only coverage` |
| mutants | 26 of 30, and 14 of 20 in control logic | top 27 of 30 and 19 of 20, slice 29 of 30 and 20 of 20 | `signoff run --only mutants` |
| scan capture hold between `clk` and `ring_clk` (own check) | no negative slack | -171 ps at FF on the placed slice, ideal clocks | runs/capture.rst |

What is open is listed in [signoff/pending](signoff/pending) with its
figure and cause.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. It also uses Yosys (with
`read_slang`), OpenROAD, Verilator, KLayout's Python, ImageMagick's
`convert`, GNU make and the ASAP7 platform of OpenROAD-flow-scripts as
installed in `$FLOW_HOME/platforms/asap7`. No file of the kit is copied into
the repository.

## Building and testing

`build/` holds every output. It may be a link to a larger disk.

| command | what it does |
|---|---|
| `make ci` | the landing checks: model self-tests, `signoff run --only lock,design,bench,mutants` at both levels, the slice's flow through placement with its floorplan check, and `signoff run --early` on both levels |
| `make model` | the reference model's self-tests |
| `make slice-place`, `make top-place` | synthesis, scan flop swap, floorplan, power grid, taps, global and detailed placement of a level |
| `make slice-cts` | the slice's first clock tree with setup and hold repair (not in CI) |
| `make slice-check-floorplan` | holds the placed slice to its floorplan and scan targets |
| `make pictures` | the layout pictures in runs/pictures |

The test command is `make ci`, which `.ci/run` calls.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/slice, rtl/top, rtl/common | the RTL, one module per file |
| rtl/macros | behavioural models of the two SRAM macros |
| model | the reference model and its self-tests |
| tb | the top-level testbench |
| constraints | SDC by level and mode (func, shift, mbist, and capture for the project's own check) |
| flow | Yosys and OpenROAD scripts, one per stage |
| signoff | the specification's limits and the sign-off configurations |
| doc | the specification, plan, review, constraints and integration notes |
| runs | the table of runs, their records and the layout pictures |
