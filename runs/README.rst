Runs
====

Every run that decided something, with the stage it reached. Slack is at SS
with the sign-off derates and uncertainty, ideal clocks and placement
parasitics (``flow/detail_place.tcl``). Hold before the clock tree is only
indicative. Overflow is the global placer's final overflow. DRC is not run
before routing.

============================ ======= ============ ======== ========== ============ ======== ====== ============
run                          level   stage        WNS (ps) TNS (ps)   hold (ps)    overflow DRC    area (um2)
============================ ======= ============ ======== ========== ============ ======== ====== ============
locator count                slice   synthesis    n/a      n/a        n/a          n/a      n/a    5,652-6,821
slice, 8 locators            slice   placed       +23.3    0          -2.1         n/r      n/r    n/r
slice, 16 locators           slice   placed       +37.2    0          -5.1         0.10     n/r    7,293
top, first                   top     global place -3,399   -1,253,459  n/r         n/r      n/r    n/r
top, slew repair held        top     placed       +4.0     0          +14.1        n/r      n/r    n/r
top, test mode freed         top     placed       +12.1    0          +14.1        n/r      n/r    116,651
capture check                slice   placed       n/a      n/a        -171.3       n/a      n/a    n/a
slice, stitched tree         slice   clock tree   -47.1    -96.9      +5.7         n/a      n/r    n/r
slice, gated scan outputs    slice   clock tree   -0.9     -3.0       +5.7         n/a      n/r    n/r
slice, capture repair        slice   global route +0.5     0          -2.4 (FF)    0        2      3,815
slice, tie fixed, sign-off   slice   sign-off     -5.7     -38.1      +1.2 (FF)    0        2      3,815
top, first (outside make)    top     global route -264.0   -3,027     +5.1 (FF)    0        n/r    n/r
top, scan inputs left out    top     global route -34.0    -2,399     +5.0 (FF)    0        n/r    n/r
top, core flops lead         top     global route +0.1     0          -14.0 (FF)    0       0      3,356
top, sign-off                top     sign-off     -7.6     -15.1      -170 (shift)    0     n/r    3,356
slice, second layout         slice   global route +6.4     0          -3.6 (FF)    0        0      3,774
slice, second, routed        slice   routed       -14.6    n/r        -1.7 (FF)    n/a      0      n/r
slice, second, after ECO     slice   routed       +7.9     0          +3.1 (FF)    n/a      0      n/r
slice, third, sign-off       slice   sign-off     +9.2     0          +2.7 (FF)    0        0      3,818
top, second, sign-off        top     sign-off     +2.1     0          +0.4 (FF)    0        24     3,304
slice, fourth, after ECO     slice   routed       +1.8     0          +3.7 (FF)    n/a      0      n/r
top, third, global route     top     global route -1.1     -36.6      +5.0 (FF)    0        n/r    n/r
slice, fourth, sign-off      slice   sign-off     +3.1     0          +2.3 (FF)    0        0      3,870
top, third, sign-off         top     sign-off     +1.0     0          -5.0 (FF)    0        0      3,343
slice, margins 15 and 10     slice   global route +2.4     0          -5.7 (FF)    n/r      n/r    n/r
slice, fifth, after ECO      slice   routed       +1.8     0          +3.7 (FF)    n/a      0      n/r
slice, fifth, sign-off       slice   sign-off     +3.1     0          +2.3 (FF)    0        0      3,870
top, slice taps              top     global route -12.0    -363.9     +9.5 (FF)    n/r      n/r    n/r
top, slice window            top     global route -0.9     -1.2       +9.5 (FF)    n/r      n/r    n/r
top, tap buffers, after ECO  top     routed       -9.0     -1,413.4   +2.1 (FF)    n/a      0      n/r
top, clock trim ECO          top     routed       +8.2     0          +2.1 (FF)    n/a      0      n/r
top, fourth, after ECO       top     routed       +8.1     0          +2.1 (FF)    n/a      0      n/r
top, fourth, sign-off        top     sign-off     +22.7    0          -4.7 (FF)    0        0      3,400
top, hold margin 20 (trial)  top     sign-off     n/r      n/r        -5.3 (FF)    0        n/r    n/r
top, SDC after wires (trial) top     global route +3.8     0          +10.0 (FF)    n/r     n/r    n/r
top, ring by clock (trial)   top     global route -7.6     -7.6       +10.0 (FF)    n/r     n/r    n/r
top, ring by pins (trial)    top     global route +3.8     0          +10.0 (FF)    n/r     n/r    n/r
top, latch chains (trial)    top     global route +1.6     0          +7.2 (FF)    n/r      n/r    n/r
slice, sixth, after ECO      slice   routed       +0.4     0          +2.4 (FF)    n/a      0      n/r
slice, sixth, sign-off       slice   sign-off     +0.4     0          +2.7 (FF)    0        0      3,870
top, fifth, global route     top     global route +4.1     0          +9.7 (FF)    n/r      n/r    n/r
top, fifth, after ECO        top     routed       +14.4    0          -5.7 (FF)    n/a      0      n/r
top, fifth, sign-off         top     sign-off     +15.0    0          -5.2 (FF)    0        0      3,386
top, hold-buffer ECO (trial) top     routed       n/r      n/r        n/r          n/a      n/r    n/r
slice, seventh, sign-off     slice   sign-off     +0.4     0          +2.7 (FF)    0        0      3,870
top, sixth, global route     top     global route +4.1     0          +9.7 (FF)    n/r      n/r    n/r
top, sixth, after ECO        top     routed       +14.4    0          -5.7 (FF)    n/a      0      n/r
top, sixth, after hold ECO   top     routed       +10.9    0          +0.4 (FF)    n/a      0      n/r
top, sixth, sign-off         top     sign-off     +11.5    0          +0.8 (FF)    0        0      3,397
slice, margins (trial)       slice   global route +2.7     0          -5.2 (FF)    n/r      n/r    n/r
slice, margins, ECO (trial)  slice   routed       +2.5     0          +3.0 (FF)    n/a      0      n/r
slice, hold ECO (trial)      slice   routed       +5.1     0          +4.4 (FF)    n/a      0      n/r
top, port pass (trial)       top     routed       +22.3    0          -5.7 (FF)    n/a      n/r    n/r
slice, eighth, global route  slice   global route +2.7     0          -5.2 (FF)    n/r      n/r    n/r
slice, eighth, after ECO     slice   routed       +2.5     0          +3.0 (FF)    n/a      0      n/r
slice, eighth, hold ECO      slice   routed       +5.8     0          +4.4 (FF)    n/a      0      n/r
slice, eighth, sign-off      slice   sign-off     +5.6     0          +4.8 (FF)    0        0      3,873
top, seventh, global route   top     global route -56.2    -56.2      +8.9 (FF)    n/r      n/r    n/r
top, seventh, after ECO      top     routed       +5.8     n/r        -0.4 (FF)    n/a      0      n/r
top, seventh, hold ECO       top     routed       +7.0     0          +4.9 (FF)    n/a      0      n/r
top, seventh, sign-off       top     sign-off     +7.5     0          +4.9 (FF)    0        0      3,343
slice, spares (trial)        slice   global route +6.3     0          -3.0 (FF)    0        n/r    n/r
slice, spares routed (trial) slice   routed       n/r      n/r        n/r          n/a      0      n/r
top, spares (trial)          top     placed       -404.4   -7,281.3   -0.0         n/r      n/r    n/r
top, corner tracking (trial) top     global route -15.4    n/r        +9.9 (FF)    n/r      n/r    n/r
top, two-corner trim (trial) top     routed       +5.8     0          -0.4 (FF)    n/a      n/r    n/r
top, port sizing (trial)     top     routed       +28.8    0          +4.9 (FF)    n/a      0      n/r
slice, ninth, global route   slice   global route +5.2     0          -5.3 (FF)    n/r      n/r    n/r
slice, ninth, hold ECO       slice   routed       +6.7     0          +4.2 (FF)    n/a      0      n/r
slice, ninth, sign-off       slice   sign-off     +6.7     0          +4.2 (FF)    0        0      3,912
top, eighth, global route    top     global route -2.3     -2.3       +8.3 (FF)    n/r      n/r    n/r
top, eighth, after ECO       top     routed       +24.2    0          -1.0 (FF)    n/a      0      n/r
top, eighth, hold ECO        top     routed       +22.1    0          +1.0 (FF)    n/a      0      n/r
top, eighth, sign-off        top     sign-off     +22.1    0          +1.2 (FF)    0        0      3,388
top, spread branches (trial) top     global route -11.9    -440.0     +10.0 (FF)   n/r      n/r    n/r
top, spread branches, ECO    top     routed       +28.0    0          -7.2 (FF)    n/a      0      n/r
slice, tenth, sign-off       slice   sign-off     +6.7     0          +4.2 (FF)    0        0      3,912
top, ninth, global route     top     global route -11.9    -440.0     +10.0 (FF)   n/r      n/r    n/r
top, ninth, hold ECO         top     routed       +28.9    0          -8.9 (FF)    n/a      0      n/r
top, ninth, sign-off         top     sign-off     +28.9    0          -9.2 (FF)    0        0      3,391
top, hold ECO fixes (trial)  top     routed       +29.6    0          +4.2 (FF)    n/a      n/r    n/r
slice, revision 2, function  slice   function     n/a      n/a        n/a          n/a      n/a    n/a
top, revision 2, function    top     function     n/a      n/a        n/a          n/a      n/a    n/a
slice, revision 2, sign-off  slice   sign-off     +6.7     0          +4.2 (FF)    n/a      0      3,912
top, revision 2 on ninth     top     sign-off     +28.4    0          -9.5 (FF)    n/a      0      3,391
slice, eleventh, sign-off    slice   sign-off     +7.3     0          +4.1 (FF)    0        0      3,912
top, tenth, hold ECO         top     routed       +17.2    0          +5.5 (FF)    n/a      0      n/r
top, tenth, sign-off         top     sign-off     +17.2    0          +5.5 (FF)    0        0      3,399
top, clock leaves (trial 1)  top     sign-off     n/r      n/r        -0.0 (SS)    n/a      0      n/r
top, leaf move at tree stage top     clock tree   n/r      n/r        n/r          n/a      n/a    n/r
top, eleventh, release run   top     sign-off     +21.5    0          -0.7 (SS)    0        n/r    n/r
top, test-mode hold (trial)  top     routed       +21.5    0          +4.4 (SS)    n/a      n/a    n/r
slice, 1.4 sign-off          slice   sign-off     +7.3     0          +4.1 (FF)    0        0      3,912
top, 1.4 sign-off            top     sign-off     +21.5    0          +4.0 (SS)    0        0      3,399
slice, rev. 2 route (trial)  slice   routed       n/r      n/r        n/r          n/a      6      n/r
slice, rev. 2 FIXED route    slice   routed       +7.2     0          +4.1 (FF)    n/a      0      n/r
slice, rev. 2, 1.5 sign-off  slice   sign-off     +7.3     0          +4.1 (FF)    n/a      0      3,912
top, rev. 2, 1.5 sign-off    top     sign-off     +21.5    0          +4.8 (SS)    n/a      0      3,399
slice, rev. 2, 1.5 release   slice   sign-off     +7.3     0          +4.1 (FF)    n/a      0      3,912
top, rev. 2, 1.5 release     top     sign-off     +21.5    0          +4.8 (SS)    n/a      0      3,399
slice, clock gates (trial)   slice   clock tree   +0.9     0          -10.5 (FF)   n/a      n/r    3,619
top, clock gates (trial)     top     clock tree   -12.4    -12.7      -12.1 (FF)   n/a      n/r    3,147
top, builder tree (trial 1)  top     clock tree   -2.2     -17.1      -4.2 (FF)    n/a      n/a    3,302
top, builder tree (trial 2)  top     clock tree   -0.2     -0.2       -6.9 (FF)    n/a      n/a    3,300
top, gated tree (trial 1)    top     clock tree   n/r      n/r        n/r          n/a      n/a    n/r
top, gated tree (trial 2)    top     clock tree   +0.4     0          -18.3 (FF)   n/a      n/a    3,192
top, gated tree (trial 3)    top     clock tree   +0.5     0          -20.8 (FF)   n/a      n/a    3,186
top, gated tree (trial 4)    top     clock tree   n/r      n/r        n/r          n/a      n/a    n/r
top, gated tree (trial 5)    top     clock tree   -0.2     -0.2       -29.4 (FF)   n/a      n/a    3,191
top, gated tree (trial 6)    top     clock tree   -8.3     -8.4       -25.7 (FF)   n/a      n/a    3,191
slice, gated tree            slice   clock tree   +0.9     0          -9.3 (FF)    n/a      n/a    3,617
slice, gated, 1.6 trial      slice   clock tree   +0.2     0          -7.7 (FF)    n/a      n/r    n/r
slice, gated, 1.6 trial      slice   routed ECO   +3.5     0          -2.1 (FF)    n/a      n/r    n/r
slice, rev. 2.1 route        slice   routed       +7.2     0          +4.1 (FF)    n/a      0      n/r
slice, rev. 2.1, first run   slice   sign-off     +7.3     0          +4.1 (FF)    n/a      0      3,912
top, rev. 2.1, first run     top     sign-off     +21.5    0          +4.8 (SS)    n/a      0      3,399
slice, rev. 2.1, 1.5.1       slice   sign-off     +7.3     0          +4.1 (FF)    n/a      0      3,912
top, rev. 2.1, 1.5.1         top     sign-off     +21.5    0          +4.8 (SS)    n/a      0      3,399
slice, 1.6 line, first run   slice   sign-off     +3.1     0          +3.1 (FF)    0        0      3,659
top, 1.6 line, first run     top     sign-off     n/r      0          -20.3 (FF)   0        n/r    n/r
============================ ======= ============ ======== ========== ============ ======== ====== ============

n/r means not recorded in the run's logs, and n/a not applicable. The area
is the placed design area with the macros, 53% of the slice's core and 72%
of the top's. The records:

* ``locators.rst``: the cell count at 4 to 16 locators.
* ``placement.rst``: the placements of both levels, the supply fault the
  floorplan check found, and the top's slew repair.
* ``capture.rst``: the scan capture timing between ``clk`` and
  ``ring_clk``.
* ``slice_layout.rst``: the slice's scan chains, clock tree, capture repair
  and routing, and the tie net that the first stitch destroyed.
* ``top_layout.rst``: the top's chains, its tree against the slices'
  insertion, and its routing.
* ``signoff.rst``: the whole sign-off runs of each level.
* ``spares.rst``: the spare cells of both levels, their count, mix and
  places, and the trial builds that carried them.
* ``clock_balance.rst``: the lockup latches and slices balanced at SS and
  FF together, with the insertion tables before and after.
* ``views.rst``: why the top model's ``scan_out[8]`` missed the routed top,
  the measured output tables, and how much kinder the top's models read
  than the top with its sign-off derates.
* ``metal_rev2.rst``: metal revision 2 tried on the tenth slice and the
  ninth top (the 5bd0f0d candidate's), its cones, spares, held-net route,
  layers and sign-off.
* ``metal_rev2_1.rst``: metal revision 2.1 (release 1.5.1), the rebuilt
  base of releases 1.4 and 1.5, the change on the slice's select trees,
  its cone comparisons before and after the route, and its sign-off.
* ``power_ir.rst``: the top's starved spine rails, the rail jumpers,
  both workloads' power and IR at both levels, release 1.4's power by
  group of cells, threshold flavour and clock-gating state, and the trial
  of threshold recovery and downsizing at the tree stage.
* ``flat_timing.rst``: why flat timing found the slices' registers late,
  the views without wires, the tree experiments and the routed tops that
  followed, the derated slice views, the ECOs' hold guard, and the gated
  slices' flops that flat shift timing lost.
* ``mutants.rst``: the top's three mutant survivors, why the pins cannot
  show them, and the reset release checks added to the bench.
* ``function_rev2.rst``: the function checks of metal revision 2 and of
  release 1.4 with the bench of the change, the mutants on the new SID
  condition, and revision 2's bench failing on release 1.4's RTL.
* ``signoff_1_6.rst``: the first ``make signoff`` of the 1.6 line, the
  lockup latches on the bank gates' clocks that stopped its tree stage, and
  both levels' sign-off with the top's hold, clock and slew misses.
* ``tree_builder.rst``: the top's tree from the builder's own clustering,
  the test clock mux built in test mode, the leaf check, release 1.4's
  tree stage, two trials of the whole tree stage on 1.4's stitched top
  against it, and six trials with the register clock gates on a top
  synthesized from the gated RTL (the first stopped in the branches, the
  fourth failed the leaf check), the last three on the latency balancer's
  target and the east slices' taps.

The third slice and second top are the layouts of commit 72e372d, built by
``make signoff`` from an empty build folder; the fourth slice and third top
are those of ``make signoff`` on a clean clone, whose flow ended at commit
8cd30bb (runs/signoff.rst says which stage ran on which commit). The fifth
slice and fourth top were built stage by stage with make in the project's
build folder, not by one ``make signoff``: the slice with the flow of
commit d5f8143, which came out the same layout as the fourth, and the top
from its floorplan with the flow of commit addab0f. The sixth slice and
fifth top are those of one ``make signoff`` on a clean clone of commit
81d39dd, and the seventh slice and sixth top those of one on a clean clone
of commit 37b84e3, whose slice is the sixth rebuilt by the same flow. The
eighth slice and seventh top are those of one ``make signoff`` on a clean
clone of commit 567afd4, whose slice stages through detailed route came
from a first start on commit c7a1379 in the same build folder with the
same inputs (runs/signoff.rst). The ECO row of the seventh top gives no
TNS, since the ECO session's figure was an artefact of its searches. The
rows marked trial of this pass were built from the closing run's
databases of 37b84e3 (runs/flat_timing.rst). The other rows marked trial were built in a scratch folder from the
fourth top's stitched database with the fifth slice's views, on 6 or 8
threads, and were not committed as layouts. The DRC column of a sign-off
row gives the deck's judged markers. The spares rows were built on 3
threads in a folder of their own, the slice from its floorplan and the top
from release 1.2's global placement (runs/spares.rst).

From the clock tree on, slack is at SS with propagated clocks; the area is
the standard-cell area alone, and the DRC column gives the router's
markers.

The function rows are ``signoff run --only design,bench,coverage,mutants``
on the sources of metal revision 2, which judge no layout.

Landing checks
--------------

``.ci/run`` on a fresh clone of commit 6cd1a5c (the records of the run of
567afd4) with an empty ``HOME`` ended ``5 passed, 0 failed`` in 18 min
47 s on an otherwise quiet machine.

``.ci/run`` on a fresh clone of commit c7a1379 (the flow of this pass, the
ECO's pass counter not yet mended) with an empty ``HOME`` ended ``5
passed, 0 failed`` in 22 min 8 s, beside the slice's build. The later
commits change the ECO's pass counter, records and the pending list,
none of which the landing checks run.

``.ci/run`` on a fresh clone of commit 58db845 (stamps with relative paths)
with an empty ``HOME`` ended ``5 passed, 0 failed`` in 19 min 30 s on a
quiet machine.

``.ci/run`` on a fresh clone of commit 23f52cc with an empty ``HOME``,
the bench's reset release checks included, ended ``5 passed, 0 failed``
in 27 min 40 s, beside the top's release run and two gate-level runs on
the same machine.

``.ci/run`` on a fresh clone of commit a9bad89 with an empty ``HOME``
ended ``5 passed, 0 failed`` in 27 min 26 s, beside a 6-thread routing
run on the same machine.

``.ci/run`` was run on fresh clones with an empty ``HOME``: on commit
99e080d it ended ``5 passed, 0 failed`` in 24 min 20 s, on a machine that
was building the top at the same time, and on commit 00d6e18 in 21 min
32 s, beside the top's routing. It now includes the top's early check on
its synthesized netlist, which passes lock, sdc, constrained and
exceptions in about a minute without the slice's views.


``.ci/run`` (``make ci``) was run on a fresh clone of commit b7041fd with an
empty ``HOME`` and ended ``5 passed, 0 failed``: the model self-tests, the
four-state simulation, ``signoff run --only lock,design,bench,coverage,mutants``
at both levels, the slice's flow through placement with its floorplan check
and the check's negative test, and the slice's early check. The commits
after it change records and the clock check's negative test only.

``.ci/run`` on a fresh clone of commit 7ba516d with an empty ``HOME``
ended ``5 passed, 0 failed`` in 25 min 11 s, beside the slice's hold ECO
of the ``make signoff`` run of the same commit. The ninth slice and eighth
top are the layouts of that run (runs/signoff.rst). The later commits
change the negative test's damage script and the records.
