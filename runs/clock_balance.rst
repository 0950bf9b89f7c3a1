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
