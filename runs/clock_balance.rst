Clock balance at SS and FF
==========================

On the layout of 567afd4 (release 1.2) the clock tree check failed at FF.
The lockup latch ``scan_lockup_12`` hung from slice 0's clock chain behind
nine small buffers, most of them SLVT, and that branch sped up 1.76 times
from SS to FF against 1.50 for the top registers' mean. The ECO's slice
trim also moved it, since it trimmed the same chain. In a session with SS
and FF loaded, ``get_property`` on a pin's ``arrival_max_rise`` returns the
SS figure (854.67 ps at ``scan_lockup_12/CLK``, where the FF path read
232.7 ps), so no stage had read FF at all.

The tree edits and the ECO now read each corner's arrival from the pin's
clock paths, whose tags name the corner. Latch groups never hang from a
slice's chain, and each takes the register-tree tap with the smallest worst
error over SS and FF (plan, Tracking over corners). The trim judges both
corners. The insertion tables below come from a scratch script that reads
one corner a session and counts each pin midway between its early and late
arrival, as the clock tree check does.

Before: the 1.2 layout
----------------------

``final.odb`` with sign-off's extraction, ``func``:

====== ======================== ==================== ===================
corner earliest / mean / latest latches against mean slices against mean
====== ======================== ==================== ===================
SS     393.4 / 424.3 / 454.6    -16.5 to +7.0        +12.2 to +20.1
TT     293.7 / 333.3 / 358.4    -39.6 to -1.3        +7.5 to +15.4
FF     232.7 / 282.9 / 305.4    -50.3 to -3.7        +0.2 to +13.2
====== ======================== ==================== ===================

``scan_lockup_12`` read -14.3 ps at SS, -39.6 at TT and -50.3 at FF.

Trial at global route
---------------------

The 1.2 top's ``stitched.odb`` with 1.2's slice views, through the tree,
capture repair and global route stages on 4 threads (201, 37 and 262 s),
with the latch rules of this flow and SLVT slice chains. Figures on
global-route estimates:

===================== ================= ================= =================
layout                SS                TT                FF
===================== ================= ================= =================
1.2 at global route   488.4/514.1/564.5 n/r               275.3/344.8/382.8
trial at global route 490.2/512.4/565.7 382.3/403.9/449.3 322.9/343.3/383.5
===================== ================= ================= =================

===================== ============= ============= ========================
layout                latches SS    latches FF    ``scan_lockup_12`` SS/FF
===================== ============= ============= ========================
1.2 at global route   -25.7 to -1.5 -69.5 to -6.2 -25.7 / -69.5
trial at global route -20.7 to -1.8 -20.4 to -5.8 -17.1 / -9.4
===================== ============= ============= ========================

On these estimates the clock check (``CHECK_CLOCK_SPEF=estimate``) still
failed at SS on the trial, on a top flop 46.5 ps late, as it did on the
1.2 global route. On 1.2's extraction the same tree read that flop +30.4
ps, so the estimate spreads the flops. TT and FF passed. Setup at global
route was -15.4 ps at SS (1.2: -56.2 ps), hold +9.9 ps at FF.

Trim trial on the routed 1.2 top
--------------------------------

The ECO's first pass with the two-corner trim on copies of 1.2's
``routed.odb`` and ``routed.spef`` (94 s, LVT chains as built in 1.2):

.. code-block:: text

   ECO: port-input offset 14.2 ps (slices' mean lead 5.0 ps, 5% of the slice insertion 9.2 ps)
   ECO: 28 slice clock cells swapped
   ECO: ss setup WNS 5.8 ps, hold worst 13.8 ps
   ECO: ff setup WNS 114.3 ps, hold worst -0.4 ps

The slices then read -0.7 to +7.3 ps at SS and -9.2 to +5.2 ps at FF on the
ECO's late-arrival measure (1.2's SS-only trim gave +0.6 to +7.5 ps at SS).
The trial printed "lead" for what is the slices' mean lag; the log line now
says lag.

SLVT or LVT slice chains
------------------------

The trial's SLVT slice chains track the top's tree better from SS to FF,
but a review of the change (design review R2) showed that they leave the
trim no faster flavour, while extraction put 1.2's west slices 25 to 31 ps
later than the placement estimate (u_slice0 +6.0 ps at placement, +37.0 ps
extracted). The slices' chains are LVT again. A tree stage with LVT chains
on the same stitched database ran clean, and its tree edits left the
slices at -1.8 to +12.6 ps at SS and -20.5 to +12.9 ps at FF on placement
estimates, for the trim to finish after extraction.

After: the 1.3 layout
---------------------

``final.odb`` of the ``make signoff`` run of 7ba516d with sign-off's
extraction, ``func``, by the same script:

====== ======================== ==================== ===================
corner earliest / mean / latest latches against mean slices against mean
====== ======================== ==================== ===================
SS     411.2 / 434.0 / 464.1    -18.5 to +30.1       +14.6 to +25.2
TT     313.9 / 338.1 / 357.4    -24.2 to +11.2       +14.5 to +26.0
FF     257.8 / 284.5 / 301.5    -26.7 to +3.7        +10.0 to +31.2
====== ======================== ==================== ===================

``scan_lockup_12`` reads -0.5 ps at SS, -10.7 ps at TT and -13.7 ps at FF,
and ``make check-clocks`` passes in every mode at SS and FF. The slices'
figures count each slice's ``clk`` pin midway between its early and late
arrival plus its view's insertion (188.6 ps at SS). Slice 3 is the latest
at FF (+31.2 ps against +17.0 ps at SS). Its branch is mostly wire, and the
ECO's trim stopped at its early limit at SS, which left flat hold 0.4 ps
short on its header inputs (runs/signoff.rst).

Slice branches built to track the tree: 1.4
-------------------------------------------

On 1.3 the ECO's trim left slice 3 24.0 ps late at FF on its late
arrivals, and flat hold missed by 0.4 ps on its header inputs. Two causes
showed in 1.3's layout, read one corner a session on sign-off's
extraction (a scratch script that walks each chain and each register's
clock path stage by stage):

* Slice 3's three delay buffers stood beside its pin, 113 um from its
  tap, so the tap buffer drove one wire of 35.5 ps at SS and 34.2 ps at
  FF. Slice 7, on the same tap, had 21.6 ps. That wire does not speed up
  from SS to FF, and slice 3's registers came out as late at FF as at SS
  (+35.3 / +35.3 ps before the trim), which no swap can correct.
* The placement estimate read the register tree slow. On 1.3's routed
  netlist a register's clock path reads 524.9 ps at SS with M5's wire
  figures, 496.6 ps with the routed tree nets' own figures (24.0 ohm and
  0.127 fF per um, over 2,007 um of tree nets above the leaves) and
  453.4 ps extracted. Each of the ten levels below the root read 3 to 4
  ps slow with M5's capacitance. The rest lies at the root: the ``clk``
  port's net (24.6 against 16.4 ps), the 143 um trunk net (33.7 against
  20.3 ps) and the cells that drive them. The slices' delay buffers drive
  half a micron and read true, so every slice came out 10 to 42 ps later
  against the top's mean after routing than the tree stage had put it.

The tree edits now spread each slice's delay buffers along the way from
its tap to its pin and time the clock wires at the routed figures (commit
5bd0f0d). A trial on a copy of 1.3's build folder redid the top's tree
stage, capture repair, global route, detailed route and ECO with the
flow's thread counts. The ``make signoff`` run of 5bd0f0d then built a
stitched top byte-identical to 1.3's, and its tree stage and ECO printed
the trial's lines exactly. Late arrivals against the top registers' late
mean, as the tree stage (placement estimate) and the ECO (the flow's
extraction, before and after the trim) print them, first for 1.3:

===== ============== ============= ================== ============== ======================
slice tap at (um)    delay buffers tree stage SS / FF routed SS / FF after the trim SS / FF
===== ============== ============= ================== ============== ======================
0     (52.6, 143.9)  8             +17.1 / -5.8       +52.9 / +19.9  +10.7 / +8.1
1     (152.2, 166.9) 8             +13.4 / -4.8       +49.0 / +19.2  +7.7 / +7.7
2     (285.4, 156.6) 4             +15.3 / +13.3      +25.8 / +17.3  +1.3 / +10.8
3     (285.4, 156.6) 3             +8.3 / +15.8       +35.3 / +35.3  +3.8 / +24.0
4     (52.6, 143.9)  8             +8.5 / -10.9       +44.7 / +14.5  +7.9 / +4.5
5     (152.2, 166.9) 7             -2.7 / -14.3       +28.3 / +7.1   +6.3 / +0.3
6     (285.4, 156.6) 4             +17.1 / +14.3      +27.2 / +18.4  +2.5 / +11.8
7     (285.4, 156.6) 3             +10.8 / +17.4      +12.9 / +17.1  +4.5 / +13.5
===== ============== ============= ================== ============== ======================

and for 1.4:

===== ============== ============= ================== ============== ======================
slice tap at (um)    delay buffers tree stage SS / FF routed SS / FF after the trim SS / FF
===== ============== ============= ================== ============== ======================
0     (52.6, 143.9)  7             -0.6 / -24.0       +19.5 / -4.8   +5.8 / -9.2
1     (152.2, 166.9) 7             -2.9 / -20.8       +12.2 / -5.8   +7.1 / -7.9
2     (285.4, 156.6) 4             +4.7 / +4.0        +0.2 / +1.0    +0.2 / +1.0
3     (285.4, 156.6) 3             +16.3 / +10.9      +13.2 / +8.5   +5.5 / +5.3
4     (52.6, 143.9)  8             +18.1 / -12.8      +36.2 / +5.3   +6.9 / -2.9
5     (152.2, 166.9) 7             +5.3 / -16.5       +18.7 / -2.5   +5.0 / -7.1
6     (285.4, 156.6) 4             +6.1 / +4.7        -1.1 / +0.2    -1.1 / +0.2
7     (285.4, 156.6) 3             +18.0 / +12.0      +6.5 / +5.4    +6.5 / +5.4
===== ============== ============= ================== ============== ======================

Every slice now ends the trim inside its window, -1.1 to +7.1 ps at SS and
-9.2 to +5.4 ps at FF, where 1.3 left five slices outside and slice 3 at
+24.0 ps. The trim swapped 15 cells (1.3: 52). Slice 3 starts the trim
at +13.2 / +8.5 ps, against +35.3 / +35.3 ps on 1.3.

Before the trim the west slices (0, 1, 4 and 5) lie 12.2 to 36.2 ps late
at SS and -5.8 to +5.3 ps at FF, so they are inside the window at FF only.
Their branches are seven or eight LVT delay buffers, which speed up more
from SS to FF than the register tree, and the tree stage leaves them 18
to 31 ps earlier at FF than at SS. The trim's faster flavours then move
them about four times as much at SS as at FF, which is the correction that
they need. Chains of SLVT cells would track better, but would leave the
trim no faster flavour (design review R2). A swap cannot change a slice's
FF error less a quarter of its SS error, and the trim reaches its window
only where that figure is at most about 8.75 ps (design review S1, S2).
Before the trim it is -9.7 to +5.2 ps on 1.4 (slice 3 the highest), and
was 0.0 to +26.5 ps on 1.3, where slices 2, 3, 6 and 7 read 10.9 to 26.5.

Against the tree stage, extraction moved the west slices 13 to 20 ps later
at SS and 14 to 19 ps later at FF, which is the root nets' error that the
tree stage does not share with them, and the east slices 3 to 12 ps
earlier at SS and 2 to 7 ps earlier at FF.

The insertion table below counts each pin midway between its early and
late arrival, and each slice's ``clk`` pin plus its view's insertion, as
the clock tree check does, against the mean of every register (one corner
a session). The tree stage is ``cts.odb`` on M5's placement estimate and
the layouts after the trim are ``eco.odb`` with the flow's extraction:

=================== ====== ========= ============== ===============================================
layout and stage    corner mean (ps) latches        slices 0 to 7
=================== ====== ========= ============== ===============================================
1.3, tree stage     SS     502.0     -14.0 to +29.2 +25.7 +21.5 +21.5 +15.3 +15.3 +3.8 +21.3 +15.7
                    FF     329.8     -19.2 to +7.5  -0.0 +0.5 +16.6 +19.3 -6.1 -9.9 +16.5 +19.7
1.3, after the trim SS     434.3     -18.8 to +30.5 +24.9 +21.7 +14.5 +17.5 +22.2 +20.3 +15.7 +17.9
                    FF     284.7     -27.3 to +4.1  +17.5 +16.9 +19.0 +31.7 +14.1 +9.8 +19.9 +21.6
1.4, tree stage     SS     507.8     -23.4 to -2.0  -1.6 -8.9 +0.2 +20.5 +12.0 -0.4 -0.0 +20.5
                    FF     336.2     -19.4 to -7.7  -20.5 -20.3 +2.9 +13.7 -12.0 -16.1 +2.7 +13.6
1.4, after the trim SS     443.7     -27.0 to -4.2  +21.0 +21.9 +13.6 +18.9 +22.1 +19.9 +12.4 +19.6
                    FF     293.3     -27.2 to -12.7 +1.8 +2.6 +9.6 +13.8 +7.8 +3.4 +8.9 +13.7
=================== ====== ========= ============== ===============================================

On this measure the slices after the trim lie +12.4 to +22.1 ps at SS and
+1.8 to +13.8 ps at FF on 1.4, against +14.5 to +24.9 and +9.8 to +31.7
on 1.3, and the latches -27.0 to -4.2 and -27.2 to -12.7 ps, against
-18.8 to +30.5 and -27.3 to +4.1. The clock tree check allows each
register 42 ps either side of the mean (5% of the period), so the latches
keep the margin that they had at FF.
