Static IR of the top's spine, and power of both workloads
=========================================================

The top's grid has M1 and M2 rails on every row, tied to the M5 straps by an
M2 to M5 via stack wherever a strap crosses a rail of its net, every 5.4 um
per net. The top's VSS drop read 1.59% on the layout of 81d39dd and 1.60%
on 37b84e3, both at the spine clock buffer ``clkbuf_4_13_0_clk``, and 0.86%
at ``u_slice4`` on 567afd4 (release 1.2). The grid script has not changed
since before 81d39dd, so the swing came with the placement.

All figures below come from ``signoff run --only power,ir`` on copies of the
release 1.2 build (567afd4), each run with its own ``--out``. The pictures
are drawn by ``runs/ir_map.py`` from each run's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``.

The weak spot
-------------

On the 1.2 grid the outermost VSS rails of the spine, at y = 132.84 and
180.90 um beside the slices' spine edges, have no stack over long runs:
48.6 um over the columns of slices 0 and 4, 1 and 5, and 3 and 7 (for
example x = 427.98 to 476.58 um), and 16 to 27 um elsewhere. There the
M5 VSS straps end at 133.36 and 180.38 um, one rail pitch short, because
pdngen drops the stack that would land in front of a slice's edge pins
(over slice 3 every trimmed strap has a slice pin within about 0.2 um of
it). The VDD rails of the die's edge bands (y = 2.97 and 310.77 um) have
59.4 um runs for the same reason at the slices' header edges.

A cell in the middle of a 48.6 um run is fed over 24.3 um of 18 nm M1 and
M2 from each side. With sign-off's sheet resistances (1.268 and 0.832 ohm a
square) that is 678 ohm a side, or 339 ohm, where a cell elsewhere is at
most 2.7 um from a stack (an estimate from the sheet resistances, not a
solver figure). The current of the cells on such a run then raises it well
above its neighbours. On the 1.2 layout the VSS rail at y = 180.90 reads
1.5 mV at the stacks and 4.27 mV in mid-run (MBIST workload), against 1.2 to
2.1 mV on the rails beside it, and at line rate the top's worst VSS node is
on it:

.. code-block:: text

   pass drop/VSS: 0.62657 % (at most 1.9), 4.39 mV at u_result_stage2.near_data[4]$_SDFF_PN0_ (461.943, 180.9)

In 1.2 ``clkbuf_4_13_0_clk`` (``BUFx12``, 11.5 uW in the MBIST run) stands
at (366.3, 171.45) on a well-fed rail and reads 1.25 mV. The layouts of
81d39dd and 37b84e3 were not available, so where it stood then was not
seen. Its 11.2 mV fits a place in mid-run on one of these rails: 16 uA over
339 ohm adds about 5.6 mV to the rail's own 4 to 5 mV (an estimate).

The next weak point is a density one, not a gap: VDD reads 4.59 mV at a
cluster of clock leaves in the east output bank (``clkbuf_leaf_186_clk`` at
506.1, 182.25), where the rail has its stacks every 5.4 um.

The full map of the 1.2 sign-off run is runs/pictures/sre_top_ir.png, and the
spine at line rate, before and after the change below,
runs/pictures/sre_top_ir_spine.png and sre_top_ir_spine_jumpers.png.

The grid change
---------------

``flow/rail_jumpers.tcl`` runs in ``flow/top_pdn.tcl`` after pdngen. It
finds every rail run longer than two strap pitches between stacks and ties
the rail to the next rail of its net by an M3 jumper with a V2 at each end,
midway between straps, where that rail has its stacks. No M5 lands in front
of a pin. On the 1.2 scan database the grid stage gives:

.. code-block:: text

   Rail jumpers: VSS rail at y 180.900, 427.980 to 476.580 um, 9 jumpers
   Rail jumpers: VDD 8 runs over 10.8 um, longest 59.4 um, 86 jumpers
   Rail jumpers: VSS 18 runs over 10.8 um, longest 48.6 um, 98 jumpers
   [INFO PSM-0040] All shapes on net VSS are connected.

The bump feed points written from that grid by ``flow/bump_sources.tcl``
are those of signoff/sre_top_bumps.toml, and the check's moved copy still
differs from them (the comparison of ``make check-bumps`` and its negative
test, run by hand on that database).

To see the effect without a rebuild, the same script added the jumpers to
a copy of the routed 1.2 database (``final.odb``):

========================= ================== ================== ===========================
run (1.2 layout)          VDD                VSS                VSS rail y = 180.90, worst
========================= ================== ================== ===========================
MBIST, as signed          0.839% (5.87 mV)   0.859% (6.01 mV)   4.27 mV
MBIST, with jumpers       0.839% (5.87 mV)   0.859% (6.01 mV)   2.47 mV
line rate                 0.651% (4.56 mV)   0.627% (4.39 mV)   4.39 mV
line rate, with jumpers   0.651% (4.56 mV)   0.589% (4.13 mV)   2.36 mV
========================= ================== ================== ===========================

With the jumpers the worst VSS node at line rate is the slice again
(``u_slice4``), and the worst node on the starved VSS rails fell from 4.39
to 2.45 mV. Of the cells that draw power, none rose by more than 0.35 mV
(VSS) or 0.25 mV (VDD). The filler nodes on the band's VDD edge rails rose
from 2.0 to 3.4 mV (MBIST), since those rails now follow the loaded rail
beside them. They carry only one powered cell, which rose from 1.81 to
2.06 mV, and a cell placed there later is held near the inner rail's drop.

Not checked: the jumpers went into a routed database, where they may
overlap signal wires, so this trial says nothing about shorts, DRC or
timing. Only a rebuild of the top from its grid, with routing, DRC and LVS,
shows that the router keeps clear of them and that the drop no longer moves
with placement.

Power of both workloads
-----------------------

``make power-workloads`` runs each workload at the slice and then at the
top, in build/power/WORKLOAD. The top counts each slice with the slice's own
run of the same workload, but signoff takes only a slice run that read the
slice's GDS, and prefers a whole run to a partial one. A first top run
beside a slice run of ``--only power,ir`` counted the slices from Liberty
alone (``the power of sre_slice is only what Liberty and power.macro_mw
state``). So the slice run includes ``lvs``, and the top is given its report
through ``-D slice_report``. The top then reads:

.. code-block:: text

   note: each sre_slice counts with the 12.23 mW of its own run

============= ========== ========== ================== ================== ======================
level         workload   power      VDD                VSS                run
============= ========== ========== ================== ================== ======================
``sre_slice`` MBIST      17.84 mW   0.163% (1.14 mV)   0.166% (1.16 mV)   power-workloads trial
``sre_slice`` line rate  12.23 mW   0.160% (1.12 mV)   0.158% (1.10 mV)   power-workloads trial
``sre_top``   MBIST      153.6 mW   0.839% (5.87 mV)   0.859% (6.01 mV)   power-workloads trial
``sre_top``   line rate  108.2 mW   0.651% (4.56 mV)   0.627% (4.39 mV)   power-workloads trial
============= ========== ========== ================== ================== ======================

The line-rate rows come from the target's two commands run one by one
(``-v`` left out of the slice's), and the MBIST rows from
``make power-workloads POWER_WORKLOADS=mbist NUM_THREADS=2``, which gave the
1.2 sign-off's figures to the last digit (the top read ``each sre_slice
counts with the 17.84 mW of its own run``). MBIST stays the heavier
workload at both levels. The limits are 0.5% at the
slice and 1.9% at the top.

Release 1.3
-----------

The layout of 7ba516d carries the rail jumpers. Its grid stage logged
``Rail jumpers: VSS 18 runs over 10.8 um, longest 48.6 um, 98 jumpers``
and the sign-off passed DRC and LVS with them. The MBIST workload's sign-off
reads 0.86% (6.03 mV) at the top, the worst node inside ``u_slice4``. On
the top's own cells the worst VDD node is ``clkbuf_leaf_172_clk`` in the
east output bank (4.30 mV), the density spot named above, and the worst
VSS node is a filler on the die's south edge band (5.29 mV at 431.3,
2.2 um), where no powered cell stands. The map is
runs/pictures/sre_top_ir_1.3.png, drawn by ``runs/ir_map.py`` from that
run's ``ir/`` folder.

``make power-workloads POWER_WORKLOADS=workload NUM_THREADS=2`` on the same
layouts gave the line-rate figures:

.. code-block:: text

   pass total: 12.3 mW on the run test=workload, mode func, corner TT
   pass drop/VDD: 0.178 % (at most 0.5), 1.25 mV at clkbuf_5_11__f_clk (57.024, 31.05)
   pass total: 108.9 mW on the run test=workload, mode func, corner TT
   note: each sre_slice counts with the 12.3 mW of its own run
   pass drop/VDD: 0.61129 % (at most 1.9), 4.28 mV at clkbuf_leaf_172_clk (506.196, 182.25)
   pass drop/VSS: 0.59286 % (at most 1.9), 4.15 mV at u_slice4 (70.782, 68.067)

MBIST stays the heavier workload at both levels (17.92 and 154.4 mW).
