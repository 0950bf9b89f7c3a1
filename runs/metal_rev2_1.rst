Metal revision 2.1 (release 1.5.1)
==================================

Release 1.5.1 is metal revision 2.1 on release 1.5's slice, with release
1.5's top around it. It clears the slice's result word and ring frame at
reset entry (design review R1 and R2). Its flow is at commit aadddad of
the release line (branch r17), which holds 1.5's flow with ``eco/1.5.1``,
``flow/metal_rev2_1.mk`` and the revision's sign-off configurations. The
files of ``eco/1.5.1`` are kept on this line too.

The rebuilt base
----------------

The machine had no build of release 1.4 or 1.5, so both were built again
from acf5ab7's flow in the release line's build folder
(/var/cache/anhydrite-r17/build), on the tool versions of the stamps
(Yosys 0.69, OpenROAD 26Q2). The layout netlists of both 1.4 levels equal
``eco/1.5/base.sha256`` byte for byte. The databases and GDS do not: each
GDS carries the time it was written, and the rebuilt ``final.odb`` of each
level differs from the signed one's checksum. A database written twice from
the same session gives one checksum, so the difference is in the database's
content, which was not traced, since the signed databases no longer exist
here. Revision 2's edits then applied as recorded in runs/metal_rev2.rst,
with the same figures:

.. code-block:: text

   slice  Metal finish: 27 of 28 changed nets wired from the route
          Metal finish: worst setup at ss 7.2 ps, worst hold at ff 4.1 ps
          Metal finish: sid_punt[2]$_SDFF_PN0_/D setup at ss 67.6 ps, hold at ff 52.1 ps
   top    Metal finish: 13 of 13 changed nets wired from the route
          Metal finish: worst setup at ss 21.5 ps, worst hold at ff 5.0 ps
          Metal finish: u_tap.data_shift[28]$_DFFE_PP_/D setup at ss 432.7 ps, hold at ff 79.8 ps

So revision 2.1 is made on a rebuild of release 1.5 whose netlists are 1.5's
but whose masks are not shown to be 1.5's byte for byte. Revision 2's
edits start from sign-off's extraction of each base level; with no 1.4
sign-off run in the folder, ``signoff run --only parasitics`` made it
(slice 164 s, top 98 s, both PASS).

The change
----------

In revision 2's slice each select of the result and frame registers is a
buffer tree from one root. ``eco/1.5.1/sre_slice.tcl`` gives each root a
gated copy on ``spare_formatter_0`` (one inverter for the result word, a
NOR, an inverter and a buffer for each frame select, seven cells), moves the
tree to it, and puts the tree's loads outside the output registers' cones
back on the ungated root: 28 moved pins, 17 nets routed again.

Before the route the edits were made on a copy of release 1.4's layout
netlist and compared register by register with the changed RTL's synthesis
(``flow/metal_cones.tcl``): 9,282 points, 1 differing, ``sid_punt[2].D``,
which is revision 2's own change and absent from 1.4's netlist. The same
comparison against 1.4's netlist as it is names 154 registers besides
``sid_punt[2]``: ``res_data`` and ``res_tag`` (74) and ``ring_out_data``
(80 less the hop count bits 77:75, which already had a reset). That list is
``eco/1.5.1/sre_slice_cones.txt``. A first form of the change that moved
every leaf load of the trees (96 pins) would have left 21 loads on one
NAND2x1 and 48 on one spare buffer, so the trees were kept.

The unmended sources as a fault
-------------------------------

Both revision 2.1 configurations carry ``eco/1.5.1/unmended.patch`` as a
``[[fault]]`` that the bench must catch. ``signoff run
signoff/sre_slice_rev2_1.toml --only faults`` passed in 190 s:

.. code-block:: text

   caught by bench:run/test=reset_core: %Error: sre_slice.sv:407: Assertion failed in
   sre_top_tb.dut.u_slice0.result_zero_while_invalid: 'assert' failed.

The route
---------

``make slice-rev2_1-gds`` routed the 17 changed nets with every other wire
held (``flow/metal_route.tcl``), clean in its first round:

.. code-block:: text

   Metal ECO: released layout, worst setup at ss 7.2 ps, worst hold at ff 4.1 ps
   Metal ECO: 17 nets changed, listed in changed_nets.txt
   Metal finish: 17 of 17 changed nets wired from the route
   Metal finish: 0 DRC markers on changed nets
   Metal finish: worst setup at ss 7.2 ps, worst hold at ff 4.1 ps
   Metal finish: res_data[63]$_SDFF_PN0_/D setup at ss 224.4 ps, hold at ff 21.9 ps
   Metal finish: res_tag[15]$_SDFF_PN0_/D setup at ss 261.5 ps, hold at ff 22.0 ps
   Metal finish: ring_out_data[63]$_DFF_P_/D setup at ss 3090.3 ps, hold at ff 7.9 ps

The top's synthesis of the revision matched revision 2's layout netlist at
every register (11,970 points, 0 differing), and its database, DEF and
netlist are revision 2's files.

Sign-off
--------

``make signoff`` on the release line's commit 271a22e, lock beside it, in
the build folder above, from 21:03 UTC, took every stage as built and
signed both levels. Two checks of the revision's own configurations
failed:

.. code-block:: text

   FAIL  frozen       6 of 10 items passed, 105 s          (sre_slice_rev2_1)
         fail layer/M5: 2 changes: _04255_ (VIA45 gone from 57.42 11.772), net4395 (VIA45 gone from 75.708 45.708)
         fail layer/M6: 1 changes: _04255_ (VIA56 gone from 57.42 13.136)
   ERROR frozen       0 of 1 items passed, 6 s             (sre_top_rev2_1)
         error run: frozen.start is the final layout itself

The metal route rebuilds a changed net's wiring in full on M2 to M4, and
two of the changed nets had via stacks up to M5 and M6, which their
reroute dropped; nothing else moved. The slice's ``[frozen]`` table now
holds the base layers, ports, pins, outline and clock tree, and no longer
M5, M6, V4 and V5 (96876ed). The change stays metal-only. The top's
database is revision 2's file byte for byte, which sign-off does not take
as a start, so the top is held to release 1.4's base with revision 2's
table (91c5368). The top's ``levels`` check had also failed, since it read
the slice's failing run.

Each level was then signed again with a whole ``signoff run``, at those
commits, in the same folder: the slice with ``--record -j 6`` into
build/signoff/sre_slice_rev2_1, and the top with ``--record -j 10`` into
build/signoff/sre_top_rev2_1_b, since the hand-off views and project checks
of the ``make signoff`` run were still reading the top's first run.

.. code-block:: text

   SIGNOFF PASS sre_slice_rev2_1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS sre_top_rev2_1: 31 passed; not applicable: antenna, rebuilt, record

The slice's run took 1,531 s of the ``make signoff`` step's clock the first
time and about 26 min the second, beside the top's; the top's second run
about 38 min, drc (2,078 s) ending last. Figures of the signed runs:

================================ ======================= =======================
figure                           ``sre_slice_rev2_1``    ``sre_top_rev2_1``
================================ ======================= =======================
setup at SS, func and mbist      +7.3 ps                 +21.5 ps
setup at SS, shift               +808.6 ps               +340.2 ps
hold, worst                      +4.1 ps (FF)            +4.8 ps (SS, shift)
clock slew                       16.1 ps                 37.4 ps
mean register arrival, SS/TT/FF  195.3 / 147.8 / 120.8   441.4 / 345.3 / 291.9
power, MBIST workload            18.02 mW                155.18 mW
static IR drop                   0.19%                   0.87%
DRC violations                   0                       0
================================ ======================= =======================

These equal release 1.5's (runs/metal_rev2.rst) to the printed digit, but
the slice's shift setup (+808.6 against +808.5 ps). The top's narrowed
static crossing of the result word (bits 50 to 52 only) passed
``crossings`` (15 of 15).

The ``make signoff`` run's own steps after the sign-offs (hand-off views
517 s, project checks 1,475 s) ran at 91c5368 on the same layouts, with
the first runs' extraction, and every one of the 24 project checks passed:
the register comparisons of both layout netlists (0 points apart) and the
negative test (a copy with the result tree on its ungated root names
``res_data`` and ``res_tag`` registers), the layer comparison, flat
timing, the chains and benches, and ``views-ocv-gap``. The run ended with
make's error, since the first sign-off runs had failed. The layer
comparison against revision 2's slice:

.. code-block:: text

   Layers: 211 cells, 68637 placed in the top cell, 0 placements differ
   changed 19/0 M1 drawing: 108 differing polygons and vias
   changed 20/0 M2 drawing: 924 differing polygons and vias
   changed 30/0 M3 drawing: 929 differing polygons and vias
   changed 40/0 M4 drawing: 190 differing polygons and vias
   changed 45/0 V4 drawing: 4 differing polygons and vias
   changed 50/0 M5 drawing: 9 differing polygons and vias
   changed 60/0 M6 drawing: 3 differing polygons and vias

Every base layer is the same. The top's models against the routed top
with its derates read as on the base: 54.88 ps kind in setup (SS,
``scan_en``) and 47.68 ps in hold (SS, ``scan_out[15]``), listed in
signoff/pending.

``signoff run signoff/sre_slice_rev2_1.toml --release -j 3`` into its own
folder gave SIGNOFF PASS (31 passed). What was not done: ``signoff run
--release`` on the top; the line-rate workload's power; a check that the rebuilt
1.4 and 1.5 masks equal the signed ones.
