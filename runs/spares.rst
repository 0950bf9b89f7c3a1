Spare cells
===========

The spare cells of both levels (the plan, Spare cells) were tried on
commit 8f0d3d5 before a whole rebuild. The slice ran with make on 3
threads from its floorplan (synthesis unchanged from release 1.2) through
global route, and then into detailed route. The top ran
``flow/detail_place.tcl`` and ``flow/stitch.tcl`` directly on 3 threads on
a copy of release 1.2's ``global_place.odb``, with the 1.2 slice views
(``sre_slice.lef``, ``sre_slice_ss.lib``, ``sre_slice_ff.lib``,
``scan_chains.txt``, ``final.gds``), since the slice of this run has no
views yet. The pictures ``runs/pictures/sre_slice_spares.png`` and
``sre_top_spares.png`` come from these placed databases, with the spare
and tie cells selected.

Count, mix and places
---------------------

Every cluster holds the same 20 cells (3 ``INVx1``, 3 ``NAND2x1``,
3 ``NOR2x1``, 2 ``AOI22x1``, 2 ``OAI22x1``, 1 ``XOR2x1``, 1 ``XNOR2x1``,
1 ``AO22x1``, 2 ``BUFx2``, all RVT, and 2 ``SDFHx1`` LVT), with one
``TIELOx1`` and one ``TIEHIx1``:

===== ======== ===== ===== =============== ==================
level clusters cells flops ties            own cells (synth)
===== ======== ===== ===== =============== ==================
slice 12       240   24    24              24,667 (0.97%)
top   10       200   20    20              18,345 (1.09%)
===== ======== ===== ===== =============== ==================

The placement stage's ``spares.txt`` gives each cluster's place (its
anchor register's, before legalization, which moved no cell more than
11.4 um at either level):

========================= =========== =====================================
cluster                   x, y (um)   anchor register
========================= =========== =====================================
``spare_header_0``        50.3 121.5  ``u_parser.window_beat1[2]``
``spare_header_1``        67.9 118.6  ``u_parser.window_beat2[29]``
``spare_parser_0``        51.2 111.2  ``outer_destination[4]``
``spare_parser_1``        63.9 99.9   ``slot_key[69]``
``spare_locator_0``       40.2 40.8   ``u_locator_match.entry_prefix[600]``
``spare_locator_1``       45.9 69.2   ``u_locator_match.entry_prefix[662]``
``spare_sid_table_0``     21.4 60.2   ``sid_function[8]``
``spare_vrf_table_0``     84.7 30.2   ``root_default[10]``
``spare_trie_0``          88.9 24.0   ``u_trie.u_level2.read_best[7]``
``spare_trie_1``          79.9 61.6   ``u_trie.u_level3.read_position[0]``
``spare_trie_2``          72.4 87.9   ``u_trie.u_level2.read_key[26]``
``spare_formatter_0``     54.4 2.2    ``res_data[54]``
``spare_result_stage0_0`` 154.5 179.6 ``u_result_stage0.near_data[8]``
``spare_result_stage1_0`` 459.1 174.9 ``u_result_stage1.near_data[6]``
``spare_result_stage2_0`` 474.2 177.1 ``u_result_stage2.near_data[43]``
``spare_result_stage3_0`` 465.7 178.7 ``u_result_stage3.near_tag[11]``
``spare_result_stage4_0`` 97.4 134.2  ``u_result_stage4.near_data[57]``
``spare_result_stage5_0`` 482.0 137.0 ``u_result_stage5.near_data[58]``
``spare_result_stage6_0`` 472.0 136.2 ``u_result_stage6.near_data[7]``
``spare_result_stage7_0`` 479.4 133.7 ``u_result_stage7.near_tag[9]``
``spare_counters_0``      122.7 148.1 ``u_counters.count_high[7][11]``
``spare_counters_1``      164.5 148.6 ``u_counters.count_low[3][6]``
========================= =========== =====================================

The first twelve are in the slice and the rest in the top. Six of the
eight result-stage clusters lie at the east end of the spine, because the
placer draws the near registers of slices 1, 2, 3, 5, 6 and 7 there, and
the clusters follow the registers.

An earlier try anchored each cluster on the middle register along the
unit's longer side, with one cluster for each trie level. That put the
SID and VRF clusters 4.9 um apart and trie levels 1 and 2 3.8 um apart,
all in the north centre, and left the west column empty, so the anchor became the register nearest the middle of each share, the
trie's three clusters share all its level registers, and the SID and VRF
clusters follow the SID result and root registers. The try before that
set ``dont_touch`` before ``global_connect``, which skips such cells
(``ODB-0383 spare_formatter_0_buffer_0 is marked do not touch and will be
skipped in global connections``), so the supplies are now connected first.

Results
-------

Slice, against the eighth slice of release 1.2 at the same stages:

=========================== ======================= =======================
figure                      release 1.2             with spares
=========================== ======================= =======================
placed WNS / TNS / hold     -3.21 / -3.83 / -5.30   -3.21 / -3.83 / -5.30
tree, SS setup / hold       +0.2 / +8.1 ps          +0.8 / +11.0 ps
tree, FF hold               -2.8 ps                 -0.2 ps
tree, clk flop skew SS      33.7 ps                 36.3 ps
tree, hold buffers          391, 1.05% of area      409, 1.09% of area
tree, SLVT                  3,410, 13.32%           3,413, 13.18%
global route, SS setup/hold +2.7 / +5.7 ps          +6.3 / +5.2 ps
global route, FF hold       -5.2 ps                 -3.0 ps
global route overflow       0                       0
scan chains                 2 x 2,169               2 x 2,181
=========================== ======================= =======================

``make slice-check-floorplan`` on the placed slice: ``Utilization 53.7%
(target 53.0%)``, ``Scan flops 4362, listed unscanned 6``,
``check_floorplan: clean``. ``signoff run --early`` on the placed slice:
lock, placement (taps), constrained, exceptions and sdc passed, SIGNOFF
PARTIAL. ``signoff run --only equiv,structure`` on the globally routed
slice (``-D layout=`` a folder holding a copy of ``global_route.odb`` as
``final.odb``) gave ``PASS structure 7 of 7`` and ``PASS equiv 6 of 6``,
compared with ``scan_en = 0``. The netlist that it wrote holds the spares,
with each spare flop on a leaf of the clock tree. ``make slice-route`` then
routed the slice in about 68 minutes on 3 threads, ending at ``Number of
violations = 0`` (1.2: 0) with ``Found 0 pin violations`` from the
antenna check. On a copy of that ``routed.odb``, equiv (``6 of 6``, 143 s)
and structure (``7 of 7``) passed again, routing passed (``6 of 6``, no
open or short), and antenna was N/A (``the kit has no antenna rules``).

Top: placed WNS -404.43 ps, TNS -7,281.25 ps and hold -0.04 ps with ideal
clocks, against -404.43, -7,269.25 and -0.04 ps for release 1.2's placed
top. ``flow/check_floorplan.tcl`` on it: ``Utilization 72.5%``, ``Scan
flops 3657, listed unscanned 456``, ``check_floorplan: clean``. The stitch
gave ``16 chains of 2397 to 2398 flops at this level, 19 lockup latches``
(1.2: 2,396 to 2,397), with all 20 spare flops in the chains.

Not run
-------

The top's tree and everything after it, the slice's stages after detailed
route (ECO, hold ECO, finish), GDS,
views and the whole sign-off of either level, DRC and LVS included, and
the project's checks that need a routed layout and sign-off's extraction
(clock tree, flat timing, chains on final netlists, SLVT and hold-buffer
shares, views, scan shift simulation) were not run on the spares. They
come with the next ``make signoff``.

In the ``make signoff`` run of 7ba516d the slice placed 240 spare cells in
12 clusters and the top 200 in 10, and both levels passed ``signoff`` with
them (equivalence, structure, DRC and LVS included). The pictures
runs/pictures/sre_slice_spares.png and sre_top_spares.png now come from
that run's placed layouts (``make pictures``).
