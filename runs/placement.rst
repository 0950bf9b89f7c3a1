Placement of both levels
========================

Both levels were placed at full size from ``make slice-place top-place``:
the slice alone first, then the top on the slice's placed abstract and its
timing models at SS and FF, with all 48 macros inside the slices. Timing is
at SS with scan flops swapped in, clock gates, 5% derates, 10% on the SRAMs
and 25 ps of setup uncertainty, with ideal clocks.

Slice
-----

The slice's core is 108.9 x 125.3 um (aspect 1.15) in a die of
111.0 x 127.4 um, from the synthesized area at 53%. The flow reports::

    Design area 7293 um^2 53% utilization.
    worst slack max 37.15
    tns max 0.00
    worst slack min -5.10

The worst path is the ``hdr_ready`` flop to its port, which carries the
546 ps output budget plus the top's buffer (73% at the slice). The next are
the locator match's longest-length select (+66 ps) and the SID way's write
data (+72 ps). The SLVT share is 23.4% of the synthesized cells (5,745 of
24,580). Hold is -5.1 ps at the fakeram inputs before any hold repair.

The first placement with 16 locators passed timing, but the floorplan
check reported::

    FAIL: supply pin place4779/VDD is not on VDD
    FAIL: 4114 supply pins are not on their supply net

Every buffer that repair had added was on no supply net, because placement
did not run ``global_connect`` after repair. It now does so before each
database is written, and the check is clean. The check's own negative test
now cuts one cell's supply as well as turning a macro, and fails on both.

Top
---

The top is 520 x 313.2 um with the slice rows 4.05 um inside the north and
south edges, 10 um channels and a 50 um spine. The top's own logic came to
18,352 cells at synthesis, above the 15,000 estimate and within the 30,000
ceiling. The counters are about half of it.

The placement before the last had 175 electrical violations, with slews of
up to 3.3 ns. The nets were those behind ``test_mode``, for example::

    _24162_/A net test_mode fanout 16 driver port test_mode
    _31266_/B net _12742_ fanout 107 driver _23870_(NAND2x1_ASAP7_75t_R)

Placement holds ``test_mode`` at 0 by case analysis, so ``repair_design``
left the reset bypass and clock mux nets unbuffered. Test mode is now freed
for the electrical repair alone. The last placement has no slew,
capacitance or fanout violation::

    Design area 116651 um^2 72% utilization.
    worst slack max 12.06
    tns max 0.00
    worst slack min 14.11

========================= =========== ===========
top placement             before      after
========================= =========== ===========
WNS at SS (ps)            +3.98       +12.06
electrical violations     175         0
========================= =========== ===========

The worst path runs from the core reset synchronizer to the counters'
increment registers. Not checked at this stage: clock trees, hold repair,
scan chains, routing and anything the sign-off judges after routing.
