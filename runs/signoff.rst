Sign-off runs
=============

Clean checkout: seventh slice and sixth top
-------------------------------------------

``make signoff`` on a clean clone of commit 37b84e3 (``git clone``, an
empty build folder on a machine with no earlier build, the clone's tree
unchanged while it ran), started at 08:13 and ended at 11:47 UTC. A first
start of 6ff2688 had stopped after the slice's hold ECO, whose summary
grep did not match the slice's log line (mended in 37b84e3), and its
restart was ended by a machine stop, so nothing of either is used here.
Step times, from ``build/signoff_times.txt``:

============================ ========
step                         time
============================ ========
slice to GDS and views       42.6 min
slice sign-off (-j 3)        48.7 min, beside the top's build
top to GDS                   84.9 min, the hold ECO's 25 min included
top sign-off (-j 6)          63.7 min, drc ending last
hand-off views               5.3 min
project checks               17.7 min
============================ ========

Detailed routing took 28.8 minutes at the slice, 25.4 at the top and 23.3
in the top's hold ECO, where every signal net is routed again. The run
ended with make's error, because ``capture_hold`` failed and the pending
list did not name it. The clone had no lock beside it, so ``lock`` reads
N/A in both runs; ``signoff lock`` in the project gives LOCK PASS.

.. code-block:: text

   SIGNOFF OPEN sre_slice (not signed off): 26 passed; open: goals
   PASS  slack   63 of 63 items passed
   PASS  clocks  30 of 30 items passed
   OPEN  levels  build/signoff/sre_slice/report.json says OPEN
   SIGNOFF OPEN sre_top (not signed off): 27 passed; open: levels

The top's hold now passes at every corner and mode. Its only open item is ``levels``, which stays open while the
slice's aspect goal does.

=================================== ==================== ====================== ======================
figure                              slice                top                    81d39dd, slice / top
=================================== ==================== ====================== ======================
setup, func and mbist, SS           +0.4 ps              +11.5 ps               +0.4 / +15.0 ps
setup, shift, SS                    +812.7 ps            +358.1 ps              +812.7 / +356.4 ps
hold worst, FF                      +2.7 ps              +0.8 ps (func),        +2.7 / -5.2 ps
                                                         +1.9 ps (shift)
hold worst, TT                      +9.8 ps              +10.2 ps               -- / -1.1 ps
clock slew, worst                   15.7 ps              35.6 ps                15.7 / 36.5 ps
port skew                           34.4 ps              56.4 ps                34.4 / 56.5 ps
power, MBIST workload (TT)          17.85 mW             153.7 mW               17.85 / 153.7 mW
static IR drop, MBIST               0.17% (1.2 mV)       1.60% (11.2 mV)        0.17 / 1.59%
DRC, router markers                 0, 0                 0, 0                   0 / 0
utilization                         55.0%                72.7%                  55.0 / 72.7%
cells at all levels                                      196,531                196,531
coverage, lines / branches          100% / 98.8%         99.4% / 98.7%          the same
mutants, all / control              96.7% / 100%         93.3% / 95.0%          the same
=================================== ==================== ====================== ======================

The slice's flow has not changed since 81d39dd, and its figures repeat to
the tenth of a picosecond. At the top, the ECO swapped 44 slice clock cells
and made 206 faster swaps on the top's side of paths into the slices (the
boundary margin in doc/plan.rst), 527 threshold-voltage swaps in all. It
ended at +14.4 ps of setup at SS and -5.7 ps of hold at FF. The hold ECO
then buffered 152 endpoints and left 34 header inputs of slice 7 (33
``hdr_data`` bits and one ``hdr_tag`` bit), whose setup in the top's view
(45.6 to 51.3 ps) is under the 64 ps it needs at a slice pin:

.. code-block:: text

   Hold ECO: before, worst hold at ff -5.7 ps, worst setup at ss 14.4 ps
   Hold ECO: endpoint u_slice7/hdr_data[66] hold 0.5 ps setup 46.5 ps, left, setup room under 64.0 ps
   Hold ECO: 152 endpoints to buffer, 0 short of hold without setup room
   Hold ECO: 27381 signal nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   ss setup WNS 10.9 ps, hold worst 17.1 ps, 0 endpoints short of hold
   ff setup WNS 117.9 ps, hold worst 0.4 ps, 0 endpoints short of hold

The flow's extraction after the hold ECO read +10.9 ps and +0.4 ps, and
sign-off +11.5 ps and +0.8 ps. The router found no access problem when it
routed every signal net from the guides.

Project checks in the same run (``checks/project_checks.sh``, 17.7
minutes):

=========================== ======== ====================================================
check                       result   figure
=========================== ======== ====================================================
chain_file, negative        pass
tap_negative                pass
slvt_share                  pass     slice 13.42%, top 7.97% (limit 25%)
hold_buffers                pass     slice 2.02%, top 3.07% of cell area (limit 8%)
chain_lengths               pass     16 chains of 2,396 to 2,397 flops, 0.04% apart
clock_tree                  pass     top clk registers 384.6 to 454.1 ps at SS about a
                                     mean of 414.4 ps (42 ps each side allowed)
bump_sources, negative      pass
four_state_sim              pass
capture_hold                fail     top ring to core at FF, -4.9 ps (below)
scan_shift, negative, top   pass     slice 2 chains, top 16 chains (4,858 shifts)
mbist_netlist               pass     done 17,990 core cycles after the request; one stuck
                                     bit fails only macro 34, first address 154
checks_negative             pass
views, negative             pass     every figure within 2 ps at SS, TT and FF, with the
                                     min files read
flat_timing                 fail     below (in pending)
=========================== ======== ====================================================

``check-views`` now passes, so its row has left ``signoff/pending``.

====== ====== ========= ========= ======= ======== ========= ==========
mode   corner flat WNS  flat hold top WNS top hold slice WNS slice hold
====== ====== ========= ========= ======= ======== ========= ==========
func   SS     -1.6      +16.8     +11.8   +16.4    +0.4      +17.8
func   FF     +110.7    -3.1      +117.9  +0.8     +107.1    +2.8
shift  SS     +362.6    +20.7     +357.3  +19.5    +812.7    +17.3
shift  FF     +537.3    -1.3      +533.2  +1.7     +889.0    +2.7
mbist  SS     -1.6      +16.8     +11.8   +16.4    +0.4      +17.8
mbist  FF     +110.7    -3.1      +117.9  +0.8     +107.1    +2.8
====== ====== ========= ========= ======= ======== ========= ==========

Flat timing improved from -2.0 / -6.1 ps to -1.6 / -3.1 ps and now misses
in two places. The hold misses are the header inputs of slice 7 that the
hold ECO left. Listing every flat hold endpoint under zero at FF (sta on
the top's own extraction after the hold ECO, which gives the same worst
figures as the project check) found 22, all ``u_slice7/u_parser.beat_data``
fed from ``hdr7_data`` through one top input buffer. Flat timing reads
each of them 3.2 to 3.4 ps worse than the top's view does, for instance
``hdr_data[66]`` at -3.05 ps against +0.35 ps. Their flat setup at SS is
21.6 to 27.9 ps, so a ``BUFx2`` (about 30 ps at SS) cannot go there.

The setup miss is a scan input into a top register (``scan_in[14]`` to
``u_result_stage7.near_tag[10]/SI``) that the top's view reads at +10.9 ps.
Flat timing counts the port budget from the register nearest the mean of
every register, which lies in slice 2 at 457.1 ps, while the top alone
counts it from a top register, and the two readings differ by 12.5 ps.

Two top-side fixes were timed in sta on the same netlist and wires with
``replace_cell``, not built:

======================================== ====================== ======================
change                                   flat hold, FF          flat setup, SS
======================================== ====================== ======================
the 22 input buffers to ``HB1xp67_R``    -3.05 to -0.11 ps      22.65 to 14.05 ps at
                                         (worst)                the same pin
the 22 input buffers to ``HB2xp67_R``    all above +9 ps        down to -12.42 ps
``input2293`` and ``place8953`` to SLVT  --                     -1.63 to +12.81 ps
======================================== ====================== ======================

No delay cell fits the hold misses of slice 7 from the top's side, and
the smallest, ``HB1xp67``, leaves two of them 0.1 ps short. The margin for
the flat term belongs in the slice, whose input paths already carry a hold
buffer of their own. Two threshold-voltage swaps close the setup miss in
this estimate (its hold at FF was not timed), once the ECO's setup target
on port inputs allows for the 12.5 ps of the flat reference. Neither change was built in this session.

The capture check (``make check-capture``, test_mode 1 and scan_en 0,
where ``clk`` and ``ring_clk`` are one clock) failed on the routed top:

.. code-block:: text

   ff       none     ring_to_core      705    705       9496.7         -4.9
   capture_timing: ring_to_core hold slack -4.9 ps at ff, lag none

The path runs from the ring master's ``snapshot_request`` register through
one ``NOR2x1`` into ``u_counters.u_request_sync.meta``, with the launching
register at 302.8 ps on the ring tree and the capturing one at 349.1 ps
on the core tree. The check passes on the ECO's database before the hold
ECO (ring to core +17.7 ps, core to ring +6.9 ps at FF) and fails on the
hold ECO's, although no cell moved or changed master between the two
(a dump of every instance's place, status and master). The whole change is
in the ring master's test clock mux ``_31724_`` (an ``AO21x1`` with the
clock on its B input), 107.3 ps at FF before and 78.4 ps after with the
same load. The mux's input nets ``_17466_`` and ``net10196`` are signal
nets in the ECO's database and clock nets in the hold ECO's, and the
check's placement estimate gives clock nets the M5 wire RC
(``set_wire_rc -clock``), which is the likely cause. It was not shown by
changing the mark back. On the routed extraction of the hold ECO's layout the
same path has +10.3 ps of hold at FF (sta with ``read_spef``, the mux at
81.1 ps). The check reads placement parasitics on a routed layout, which
is the wrong model once the wires exist, so the check now reads sign-off's
extraction of each final layout (``CAPTURE_SPEF``, after this run). Run
again on the same layouts, it passes the top and fails the slice:

.. code-block:: text

   sre_top    ff  none   ring_to_core  705  705   9472.9   10.3
   sre_top    ff  none   core_to_ring  194  194   4857.6   25.6
   sre_slice  ff  200.0  core_to_ring   66   66   9835.3   -0.8
   capture_timing: core_to_ring hold slack -0.8 ps at ff, lag 200.0

The slice's miss runs from ``response_data[36]`` through two
``HB4xp67`` hold cells and an ``OAI22x1`` into
``u_ring_node.response_data_q[36]``, with ``ring_clk`` at the largest lag
that the slice's SDC gives it behind ``clk`` (200 ps). The placement
estimate had passed it. Its fix needs the slice built again with capture
repair timed on the extraction, so the item stays in ``signoff/pending``.
Why the hold ECO marks the two nets of the top's mux as clock nets was not
looked into.

Clean checkout: sixth slice and fifth top
-----------------------------------------

``make signoff`` on a clean clone of commit 81d39dd (``git clone``, an
empty build folder, the clone's tree unchanged while it ran), started at
01:20 and ended at 04:02 UTC. Its step times, from
``build/signoff_times.txt``:

============================ ========
step                         time
============================ ========
slice to GDS and views       30.4 min
slice sign-off (-j 3)        36.3 min, beside the top's build
top to GDS                   40.9 min
top sign-off (-j 6)          64.9 min, drc ending last
hand-off views               6.0 min
project checks               19.8 min
============================ ========

The slice's detailed route took 21.3 minutes and the top's 18.7. The run
ended with make's error, as it must while a check fails that pending does
not list: the top's hold. The views' manifest calls the tree dirty because
both ``--record`` runs had renewed ``runs/signoff.csv`` by then, which is
committed with this record.

.. code-block:: text

   SIGNOFF OPEN sre_slice (not signed off): 26 passed; open: goals
   FAIL  slack   hold/func/FF: -0.005219 ns (at least 0), scan_in[1] to u_counters.count_high[4][16]$_SDFFCE_PN0P_/SI;
                 63 of 10725 endpoints miss, by 0.1762 ns in all
                 hold/shift/FF: -0.004125 ns, 46 of 10735 endpoints; hold/func/TT: -0.001148 ns, 1 endpoint
   PASS  clocks  30 of 30 items passed
   OPEN  levels  build/signoff/sre_slice/report.json says OPEN
   SIGNOFF FAIL sre_top (not signed off): 26 passed; failed: slack; open: levels

=================================== ==================== ====================== =====================
figure                              slice                top                    fifth slice, fourth top
=================================== ==================== ====================== =====================
setup, func and mbist, SS           +0.4 ps              +15.0 ps               +3.1 / +22.7 ps
setup, shift, SS                    +812.7 ps            +356.4 ps              +812.7 / +396.5 ps
hold worst                          +2.7 ps (FF)         -5.2 ps (FF)           +2.3 / -4.7 ps
hold endpoints missing at FF        0                    63 (func), 46 (shift)   0 / 100
clock slew, worst                   15.7 ps              36.5 ps (TT)           15.8 / 65.2 ps
port skew                           34.4 ps              56.5 ps                34.7 / 66.5 ps
power, MBIST workload (TT)          17.85 mW             153.7 mW               17.84 / 153.8 mW
power, line-rate workload (TT)      12.23 mW             not run                12.23 mW / --
static IR drop, MBIST               0.17% (1.2 mV)       1.59% (11.2 mV), VSS   0.17 / 0.86%
DRC, router markers                 0, 0                 0, 0                   0 / 0
utilization                         55.0%                72.7%                  55.0 / 72.7%
cells at all levels                                      196,531                196,531
coverage, lines / branches          100% / 98.8%         99.4% / 98.7%          the same
mutants, all / control              96.7% / 100%         93.3% / 95.0%          the same
=================================== ==================== ====================== =====================

The slice was rebuilt in full, since global route now reads its SDC after
the wires. Its own figures barely moved, but its setup margin at SS fell
from 3.1 to 0.4 ps. The line-rate figure is ``signoff run --only power,ir
-D workload=test=workload`` with its own ``--out`` on the same layout.

The top's clocks now pass at every corner. The lockup latches' leaves had
given 65.2 ps of clock slew at TT, and the worst clock pin is now a
register at 36.5 ps. Its hold still misses, by less on fewer endpoints.
The misses are port inputs into top registers and the header inputs of
slices 0 and 1. The ECO found slices 0, 1 and 5 49 to 55 ps late against
the top registers' mean at SS on the extracted wires, where the tree
edits had left them 11 to 19 ps late on placement parasitics, and its
threshold-voltage trim brought them only to 12 to 16 ps late. The flow now
agrees with sign-off on port inputs: the ECO read -5.7 ps of hold at FF and
sign-off -5.2 ps.

Slice clocks against the top registers' mean at SS, in ps, on each
stage's parasitics (``u_sliceN/clk`` arrival plus the view's insertion):

=========================== ====== ====== ====== ====== ====== ====== ====== ======
parasitics                  0      1      2      3      4      5      6      7
=========================== ====== ====== ====== ====== ====== ====== ====== ======
placement (tree stage)      +14.7  +11.2  +8.3   +1.7   +1.6   +18.6  -6.3   +1.8
global route                -4.0   -6.0   -3.9   -4.3   -17.1  +1.3   -18.7  -4.4
extracted, before the trim  +53.9  +49.5  +26.0  +1.9   +41.9  +54.9  +5.1   +33.2
extracted, after the trim   +14.5  +11.7  +4.2   +1.9   +4.7   +15.9  +4.8   +5.5
=========================== ====== ====== ====== ====== ====== ====== ====== ======

The top registers' mean itself was 510.1, 539.4 and 440.2 ps on the three
kinds of parasitics. Global route's estimate thus puts the slices early
and the routed layout puts them late, so global route's hold repair on
the header inputs works against the wrong offset. The top's IR drop on
VSS rose from 0.86% to 1.59% (limit 1.9%), at a clock buffer in the spine
(``clkbuf_4_13_0_clk``); VDD reads 0.84%.

Project checks in the same run (``checks/project_checks.sh``, 19.8
minutes):

=========================== ======== ====================================================
check                       result   figure
=========================== ======== ====================================================
chain_file, negative        pass
tap_negative                pass
slvt_share                  pass     slice 13.42%, top 7.60% (limit 25%)
hold_buffers                pass     slice 2.02%, top 3.08% of cell area (limit 8%)
chain_lengths               pass     16 chains of 2,396 to 2,397 flops, 0.04% apart
clock_tree                  pass     top clk registers 384.5 to 452.9 ps at SS about a
                                     mean of 414.0 ps (42 ps each side allowed); was
                                     393.1 to 490.8 ps
bump_sources, negative      pass
four_state_sim              pass
capture_hold                pass     both levels
scan_shift, negative, top   pass     slice 2 chains, top 16 chains (4,858 shifts)
mbist_netlist               pass     done 17,990 core cycles after the request; one stuck
                                     bit fails only macro 34, first address 154
checks_negative             pass
views_negative              pass
flat_timing                 fail     below (in pending)
views                       fail     minimum clock-to-output 6.2 to 26.3 ps over the
                                     routed top, one arc an output (in pending)
=========================== ======== ====================================================

====== ====== ========= ========= ======= ======== ========= ==========
mode   corner flat WNS  flat hold top WNS top hold slice WNS slice hold
====== ====== ========= ========= ======= ======== ========= ==========
func   SS     -2.0      +12.8     +15.4   +2.4     +0.4      +17.8
func   FF     +113.5    -6.1      +119.9  -5.5     +107.1    +2.8
shift  SS     +361.6    +18.4     +356.2  +4.9     +812.7    +17.3
shift  FF     +537.4    -5.0      +533.4  -4.4     +889.0    +2.7
mbist  SS     -2.0      +12.8     +15.4   +2.4     +0.4      +17.8
mbist  FF     +113.5    -6.1      +119.9  -5.5     +107.1    +2.8
====== ====== ========= ========= ======= ======== ========= ==========

The ring path into slice 0 that missed by 10.0 ps at FF no longer
appears. Every flat miss now lies on a slice's header inputs: setup at SS
on slice 3 (``u_parser.beat_data[203]``), where the slice alone keeps
only 0.4 ps, and hold at FF on slice 1, one of the late slices.

Release runs on the same layouts and records (``signoff run --release``,
each with its own ``--out``):

.. code-block:: text

   SIGNOFF FAIL sre_slice (not signed off): 27 passed; failed: goals
   SIGNOFF FAIL sre_top (not signed off): 27 passed; failed: slack, levels

A release bars every open item, so the slice's pending aspect goal fails
there, and the top's ``levels`` check with it. Both release runs passed
their ``record`` check against the figures that the closing run wrote. The
slice's release run took 39.4 minutes on 3 threads, beside the top's
sign-off, and the top's 67.0 minutes on 6, beside the views, the project
checks and the ECO trial below.

A hold-buffer ECO on a copy of this routed top (a script outside the
repository, not committed) put a ``BUFx2`` ahead of each of the 186
endpoints within 4 ps of hold at FF with 40 ps of setup to spare,
legalized them with every other cell locked, and routed incrementally.
It was run three times, and each time the router stopped in its third
pass, after about 20 minutes, with DRT-1231 (``mbist_status[147]/SE`` has
no access point), a pin that the ECO had not touched:

============================================== ===================================
trial                                          router
============================================== ===================================
the new buffers' nets rerouted                 stopped, 54 markers before the stop
also the 1,848 signal nets of the cells within stopped, 66 markers before the stop
1.5 um of a new buffer
also a free site on each side of each buffer   stopped, 58 markers before the stop
============================================== ===================================

A control run read the same routed top and ran the same incremental
global route and detailed route with no edit at all. Its first passes
left 52 markers, and it stopped at the same pin with the same DRT-1231.
The stop therefore comes from routing the layout again after it is read
back, not from the buffers. The routed top's hold is still open, and the
next step is to give that pin its access (or take its net's wires out
before the router's pin access) so that the ECO can become a stage of the
flow.

Fifth slice and fourth top
--------------------------

These layouts were built stage by stage with make in the project's build
folder, not by one ``make signoff``: the slice with the flow files of
commit d5f8143 (its timing figures and views came out the same as the
fourth slice's), and the top from its floorplan with the flow of commit
edea410. Each level's whole run used ``--record``.

The slice's first whole run failed ``design`` on a testbench file that was
being written at the time and bound a checker into the SRAM models, which
the design check bars (``bench/inside``); the file was dropped, and a second
whole run on the same layout ended SIGNOFF OPEN: 27 checks passed, and the
only open item is the locked ``slice_aspect`` goal, whose formula names the
figures ``height_um`` and ``width_um`` that no run measures (``die_height_um``
and ``die_width_um`` give 127.71 / 111.132 = 1.149, inside 1.0 to 1.3).

.. code-block:: text

   ERROR goals        1 of 2 items passed, 0 s
           error slice_aspect: this run measured no figure height_um; it has all_levels_cells, ...
   SIGNOFF OPEN sre_slice (not signed off): 27 passed; open: goals

=================================== ==================== =======================
slice figure                        value                note
=================================== ==================== =======================
setup, func and mbist, SS           +3.1 ps
setup, shift, SS                    +812.7 ps
hold worst, FF                      +2.3 ps
clock slew                          15.8 ps              limit 60 ps
port skew                           34.7 ps
power, MBIST workload               17.84 mW
static IR drop                      0.17% (1.2 mV)       limit 0.5%
DRC, router markers                 0, 0
utilization                         55.0%
coverage, lines / branches          100% / 98.8%
mutants, all / control              96.7% / 100%         survivor 29
=================================== ==================== =======================

The top's first whole run on this flow stopped in six checks at once:
Yosys could not read the netlist, because the tree edits had named a net
after the buffer driving it (commit addab0f). Its second run found hold
short on the header inputs of slices 1 and 5 (6.8 ps at FF, 174
endpoints), after the ECO's clock trim had left those slices up to 20 ps
late; the trim now stops at 8 ps (commit edea410), and the third run is
the one recorded.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        58 of 63 items passed
           fail hold/func/FF: -0.00472 ns (at least 0), scan_in[1] to u_counters.count_high[16][18]$_SDFFCE_PN0P_/SI;
           100 of 10725 endpoints miss, by 0.1835 ns in all
   FAIL  clocks       27 of 30 items passed
           fail slew/func/TT: 65.226 ps (at most 60), scan_lockup_15/CLK; 2 of 4112 pins over
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed
           fail sre_slice: build/signoff/sre_slice/report.json says OPEN [open: listed at the block's level]
   SIGNOFF FAIL sre_top (not signed off): 26 passed; failed: slack, clocks; open: levels

=================================== ====================== =======================
top figure                          value                  note
=================================== ====================== =======================
setup, func and mbist, SS           +22.7 ps               +1.0 ps on the third top
setup, shift, SS                    +396.5 ps
hold worst, SS / TT / FF            +1.3 / -2.7 / -4.7 ps   in pending
slews                               none over              5 pins on the third top
clock slew                          65.2 ps at TT          limit 60 ps, 2 pins
port skew                           66.5 ps
power, MBIST workload               153.8 mW
static IR drop                      0.86% (6.0 mV)         limit 1.9%
DRC, router markers                 0 in 333 windows, 0
utilization with the slices         72.7%
die                                 520 x 313.74 um        163,145 um2, goal 163,200
cells at all levels                 196,531
coverage, lines / branches          99.4% / 98.7%
mutants, all / control              93.3% / 95.0%          survivors 3 and 27, 93
=================================== ====================== =======================

Project checks on the same build, run by hand with
``checks/project_checks.sh`` in two groups while the top's sign-off ran:

=========================== ======== ====================================================
check                       result   figure
=========================== ======== ====================================================
chain_file, negative        pass     16 chains traced; a swapped pair, a wrong length and
                                     a missing file fail
tap_negative                pass     a wrong register length in the TAP description fails
                                     the MBIST bench
slvt_share                  pass     slice 13.40%, top 11.50% (limit 25%)
hold_buffers                pass     slice 2.02%, top 3.49% of cell area (limit 8%)
chain_lengths               pass     16 chains of 2,396 to 2,397 flops, 0.04% apart
bump_sources, negative      pass
four_state_sim              pass
capture_hold                pass     both levels
scan_shift, negative, top   pass     slice 2 chains, top 16 chains
mbist_netlist               pass     done 17,990 core cycles after the request; one stuck
                                     bit fails only macro 34, first address 154
checks_negative             pass
views_negative              pass
clock_tree                  fail     top clk registers 393.1 to 490.8 ps at SS, skew
                                     97.7 ps against 42 ps each side (in pending)
flat_timing                 fail     SS passes in every mode; hold at FF -10.0 ps in every
                                     mode at u_slice0/mailbox_write_data[1] (in pending)
views                       fail     the top's model: minimum clock-to-output +8.4 to
                                     +27.7 ps, ring_rsp maximum -2.6 ps (in pending)
=========================== ======== ====================================================

Flat timing against each level alone (ps, both levels' sign-off netlists
and SPEF, ``make check-flat`` one mode a run):

====== ====== ========= ========= ======= ======== ========= ==========
mode   corner flat WNS  flat hold top WNS top hold slice WNS slice hold
====== ====== ========= ========= ======= ======== ========= ==========
func   SS     +3.1      +4.5      +22.7   +0.8     +3.1      +19.6
func   FF     +132.3    -10.0     +141.2  -4.5     +106.5    +2.3
shift  SS     +396.6    +7.7      +396.0  +4.9     +812.7    +18.9
shift  FF     +559.1    -10.0     +559.4  -3.1     +889.0    +2.3
mbist  SS     +3.1      +4.5      +22.7   +0.8     +3.1      +19.6
mbist  FF     +132.3    -10.0     +141.2  -4.5     +106.5    +2.3
====== ====== ========= ========= ======= ======== ========= ==========

Before this pass flat timing missed by 68.3 ps of setup and 54.7 ps of
hold. The remaining hold miss at FF is a ring path from the ring master
into slice 0, whose ring clock reaches its registers 75 ps after the
master's. The slice's view gives its ``ring_clk`` insertion for an ideal
edge at the pin, while the top drives that pin over a long wire.

Nothing here was run by one ``make signoff`` from a clean checkout. The
new ``make signoff`` (steps timed, project checks side by side) has not
yet run whole.

The slice
---------

``signoff run signoff/sre_slice.toml -j 3`` on the routed slice of commit
bec58e0 (its GDS rebuilt after the first attempt found it stale) ended
SIGNOFF FAIL in 52 minutes: 23 groups passed, and gatesim, routing, slack,
electrical and record failed.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   FAIL  routing      5 of 6 items passed
   FAIL  slack        52 of 54 items passed
           fail setup/func/SS: -0.005737 ns (at least 0), u_table_access.access_table[2]$_DFFE_PP_/QN
           to u_locator_match.entry_prefix[418]$_DFFE_PP_/D; 13 of 9102 endpoints miss, by 0.03806 ns in all
   FAIL  electrical   15 of 19 items passed
           fail slew/func/FF: 15 pins over; worst _30510_/B1 0.3339 ns (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
   FAIL  gatesim      0 of 24 items passed
   ERROR record       runs/signoff.csv has no row for sre_slice

==================================== ======================= =====================
figure                               value                   note
==================================== ======================= =====================
setup WNS, func and mbist, SS        -5.7 ps                 13 endpoints
setup WNS, func, TT / FF             +70.9 / +104.8 ps
hold worst, func, SS / TT / FF       +15.7 / +7.9 / +1.2 ps   
shift setup, SS                      +843 ps
clk insertion, SS / FF               190 / 116 ps            skew 47.8 ps at SS
ring_clk insertion, SS / FF          100 / 60 ps
port skew                            33.2 ps
clock slew                           29.0 ps                 limit 60 ps
power, workload                      12.21 mW                clock 4.48 mW
static IR drop                       0.34% (2.4 mV)          limit 0.5%
utilization                          54.7%                   core 108.864 x 125.28 um
router markers                       2                       M4 spacing at SRAM pins
DRC                                  0                       36 of 156 windows
coverage, lines / branches           100% / 98.8%
mutants, all / control               96.7% / 100%            survivor 29
==================================== ======================= =====================

The gatesim failures are the testbench's. With memories filled at random,
it reads unwritten SRAM words and expects zeros, and from a random start its
``jtag_trst_n`` never falls, so the TAP is not reset. No run fails on the
netlist from the zero start that the bench assumes, and the fix is in the
bench. The setup miss is 13 paths from the table access into the locator
entries at SS, on which the flow's last repair saw +0.5 ps with global-route
parasitics. The slews at FF are 15 pins 14 ps over the Liberty limit. The
scan outputs need a port buffer after their test-mode gates. Each of these is
a small ECO on the routed database, which this pass did not make. The
record row needs a whole run with ``--record``.

The project's own checks on the final slice: SLVT 15.32% of cells, hold
buffers 1.99% of cell area, two chains of 2,169 flops traced in the
netlist, the clock insertion and skew of every mode within the window, and
the scan capture check passing (+4.9 ps hold at FF with ``ring_clk`` 200 ps
late, +6.3 ps with none). The gate-level shift bench passes on both chains
of ``final.v`` and fails on the swapped-input copy.

Second run of the slice
-----------------------

``signoff run signoff/sre_slice.toml --record -j 6`` on the second layout
(runs/slice_layout.rst, flow of commit 11a4deb) ended
SIGNOFF OPEN in 32 minutes: 26 groups passed, and electrical is open on its
pending row. It wrote the slice's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  slack        54 of 54 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   OPEN  electrical   16 of 19 items passed
           fail slew/func/FF: 10 pins over; worst _33067_/A2 0.3228 ns (at most 0.32)
   SIGNOFF OPEN sre_slice (not signed off): 26 passed; open: electrical

==================================== ==================== =====================
figure                               first run (bec58e0)  second run
==================================== ==================== =====================
setup WNS, SS                        -5.7 ps              +6.5 ps
hold worst                           +1.2 ps (FF)         +3.3 ps
slews over the limit, FF             15 (333.9 ps)        10 (322.8 ps)
router markers                       2                    0
port skew, func, SS                   33.2 ps              16.1 ps (clk)
power, workload, TT                  12.21 mW             12.24 mW
static IR drop                       0.34%                0.40% (2.78 mV)
gatesim                              0 of 24              24 of 24
mutants, all / control               96.7% / 100%         96.7% / 100%
coverage, lines / branches           100% / 98.8%         100% / 98.8%
==================================== ==================== =====================

The slews are one net's loads (runs/slice_layout.rst). The DRC deck ran on
36 of the die's 156 windows, which sign-off draws, and found nothing in the
rules it judges.

The top
-------

``signoff run signoff/sre_top.toml -j 8`` on the routed top of the same
commit, with the slices as hardened blocks on their routed views:

.. code-block:: text

   PASS  structure, design, placement, grid, parasitics, corners, bench, macros, routing,
         exceptions, constrained, sdc, mutants
   FAIL  clocks       29 of 30 items passed
           fail port_skew/shift/SS/clk: 0.66561 ns (at most 0.5), master_out_data[3]$_SDFF_PP0_/CLK at 1.048, mean 0.3827
   ERROR gatesim, coverage, power, ir   the bench did not build during this run
   FAIL  crossings    9 of 12 items passed
   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 31 pins over; worst scan_out_gate_14/B 1.501 ns (at most 0.32)
   FAIL  slack        52 of 63 items passed
           fail setup/func/SS: -0.007573 ns, hdr7_data[79] to u_slice7/hdr_data[79]
           fail hold/shift/SS: -0.17041 ns, snapshot_data[19]$_DFFE_PP_/QN to u_ring_master.count_pending[19]$_DFFE_PP_/D
   FAIL  equiv        5 of 6 items passed   (the slices' scan_in pins, rewired by the stitch)
   FAIL  rtl          5 of 6 items passed   (the same pins)
   FAIL  lvs          6 of 7 items passed
           fail shorts: 8 shorts: u_result_stage0.in_data[50] to u_result_stage0.in_data[51] to ...

The run's ``drc`` had not finished when this record was written, so the run
has no verdict. The ERROR groups did not build the bench because ``tb/sre_top_tb.sv`` was
being changed for the gate-level fixes while the run went on, so they say
nothing about the layout. The LVS shorts are a fault of the slice: its three
constant outputs share one tie net, which joins three separate nets of the
top. The slew misses are all on the ``test_mode`` net into the scan output
gates, which the stitch stage added without repairing that net, since
``test_mode`` is held by case analysis there. The shift hold misses are the
capture-mode crossings from the core registers into the ring master, which
the top's capture check also shows (-217 ps at SS). Each has its row in
``signoff/pending``.

Gate-level simulation of the routed netlists (``make netsim-top-scan
netsim-top-mbist``, top ``final.v`` with the slice's ``final.v``): all 16
chains shift 2,396 or 2,397 flops and compare every bit, MBIST through the
TAP passes from zeros and from a random start with done first seen 18,072
to 18,357 core cycles after the run request, and one stuck bit in slice 5's
``u_trie_level2`` (word 154, bit 37) fails exactly that macro at address 154.

Flat timing
-----------

``make check-flat CHECK_MODES=func`` read both levels' sign-off netlists and
SPEF, the slice's eight times by ``read_spef -path``:

.. code-block:: text

   mode   corner   flat WNS  flat hold    top WNS   top hold  slice WNS slice hold
   func   ss          -62.3       -1.2       -8.1       -1.2       -5.7       15.3
   func   ff           55.9      -31.0      116.4       -5.7      104.6        1.1

Flat setup is 54 ps worse than the top alone, on a scan input of the
result registers, and flat hold at FF is 32 ps worse than the slice alone,
on a header capture flop of slice 7. The slice's view and its place in the
top's tree therefore hide about 30 ps of hold, and the next pass must leave
that margin in the slice or balance the top's tree against the slices'
registers. Shift and mbist were not run.

Third slice and second top
--------------------------

``make signoff`` on commit 72e372d from an empty build folder: the slice's
run (``--record -j 3``, beside the top's build, func workload) and the top's
(``--record -j 6``). Neither passed; each fault found went into the next
commit.

.. code-block:: text

   sre_slice  SIGNOFF FAIL: 25 passed; failed: ir; open: electrical
     FAIL  ir          drop/VDD: 0.51457 % (at most 0.5), 3.6 mV at clkbuf_4_5_0_clk (58.05, 19.71)
     OPEN  electrical  slew/func/FF: 108 pins over; worst _33920_/C 0.4533 ns (at most 0.32)
   sre_top    SIGNOFF FAIL: 20 passed; failed: gatesim, power, drc, lvs, slack, clocks, levels;
              open: ir, electrical
     FAIL  drc         gds/wires: on M2 at 491.911 135.117 um
                       rule/M4.S.2: 24 of 'Min. horizontal spacing between M4 : 40nm' at (229.70, 212.75) ...
     FAIL  lvs         gds/wires: the same M2 piece
     OPEN  ir          drop/VDD: 2.5501 % (at most 1.9), 17.9 mV at u_slice6
     OPEN  electrical  slew/func/SS: 1 pin over; worst place7252/A 0.323 ns
     FAIL  levels      the slice's report says FAIL
     FAIL  slack, clocks, power, gatesim, lvs: pending rows with nothing left under them

The top's slack, port skew, gatesim, power and LVS shorts, each open in the
first run, now pass, so their pending rows are gone. The figures:

==================================== ==================== =====================
figure                               slice                top
==================================== ==================== =====================
setup WNS, SS                        +9.2 ps              +2.1 ps
hold worst, FF                       +2.7 ps              +0.4 ps
shift setup / hold, SS               passes               +408 / +12.2 ps
port skew                            passes               171 ps
power, func workload (TT)            12.25 mW             107.8 mW
static IR drop, func workload        0.515%               2.55%
DRC markers judged                   0 (36 windows)       24 M4.S.2 (333 of 1,664)
mutants, all / control               96.7% / 100%         93.3% / 95%
coverage, lines / branches           100% / 98.8%         99.4% / 98.7%
cells at all levels                                       196,531
==================================== ==================== =====================

The faults and what was done, each in its own commit:

* Slice slews: one 127-load address-decode net whose wire resistance the
  estimate understates; the flow bounds fanout at 32 (commit bf5ba05).
* Slice IR: a rail end at an SRAM 3.2 um from its M5 strap; M5 now at
  2.7 um (commit bf5ba05).
* Top IR: one 1.6 um strap of each rail every 50 um on M8 and M9; now a
  mesh of 2 um straps alternating every 5 um, each bump over a crossing of
  its rail (commit 427f56b).
* The M2 piece missing from the GDS: the stream copy of the DEF dropped a
  3 nm tail that was a path of its own (commit 59fde35).
* M4.S.2: the grid's first via on each SRAM supply bar, 39 nm from the wire
  on the pin beside it, in every slice at x = 93.36 um; the finish stage
  takes these 110 vias out (commit 93dbeb4).

The MBIST workload (``--only power,ir -D workload=test=mbist``, own
``--out``) read 17.85 mW for the slice against 12.25 mW, and an IR drop of
0.527%, so MBIST is the heavier workload and both levels are now signed on
it (commit 731e24c). The top's MBIST run on this layout read the same
107.8 mW as its func run, since it counts each slice with the power of the
slice's recorded run, which was then the func workload.

Clean checkout: fourth slice and third top
------------------------------------------

``make signoff`` on a clean clone of the repository (``git clone``, an
empty build folder), on 8 threads for the slice and 14 for the top, with
the slice's sign-off (``--record -j 3``) beside the top's build and then
the top's (``--record -j 6``). The clone followed ``main`` while it ran:
the slice was routed on commit bf5ba05, its finish stage and views on
93dbeb4, and the top from global route on 8cd30bb; each stage that ran
names its commit in runs/README.rst. Both levels were signed on the MBIST
workload.

The slice
~~~~~~~~~

.. code-block:: text

   sre_slice (make signoff)   SIGNOFF FAIL: 26 passed; failed: electrical
     FAIL  electrical  pending/slew/*: nothing fails under the pending row sre_slice:electrical:slew/*
   sre_slice (whole rerun, --out build/s5/slice-whole, pending of commit 0d0b710)
     SIGNOFF PASS sre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The ``make signoff`` run read the pending list before the row of the
slews it no longer has was taken out; that was its only failure. A whole
second run on the same layout, with the list as committed and its own
output folder, passed every check, its ``record`` item against the
figures that the first run wrote. Its figures equal the first run's:

==================================== =========================================
figure                               slice
==================================== =========================================
setup WNS, SS (func, mbist / shift)  +3.1 ps / +813 ps
hold worst                           +2.3 ps (FF)
clock skew / port skew / clock slew  46.9 ps / 34.7 ps / 15.8 ps
power, MBIST / func workload (TT)    17.84 mW / 12.23 mW
static IR drop, MBIST / func         0.17% (1.17 mV) / 0.16% (1.12 mV)
utilization                          55.0% (die 111.132 x 127.71 um)
DRC                                  0 judged markers in 36 of 156 windows
coverage, lines / branches           100% / 98.8%
mutants, all / control               96.7% / 100%, survivor 29
==================================== =========================================

The func workload figures come from ``signoff run --only power,ir -D
workload=test=workload`` with its own ``--out``.

The top
~~~~~~~

.. code-block:: text

   sre_top (make signoff)   SIGNOFF FAIL: 25 passed; failed: slack, clocks, electrical, levels
     FAIL  slack       hold/func/FF: -0.004957 ns, mbist_status[74]$_DFFE_PP_/QN to mbist_status[84]$_DFFE_PP_/SI;
                       11 of 10725 endpoints miss (the same in shift and mbist; -1.0 ps on 2 at TT)
     FAIL  clocks      slew/*/TT: 93.816 ps (at most 60), res1_tag[9]$_SDFF_PN0_/CLK; 2 of 4112 pins over
     FAIL  electrical  slew/*/SS: 5 pins over; worst _31724_/A1 0.4794 ns (at most 0.32)
     FAIL  levels      build/signoff/sre_slice/report.json says FAIL

Each of the first three now has its row in ``signoff/pending`` with its
cause; the run read the list before they were written. ``levels`` reads
the slice's report of the ``make signoff`` run, which failed on its stale
pending row alone (above). LVS, DRC (0 judged markers in 333 of 1,664
windows), routing, IR, power, gatesim, crossings, equivalence and the rest
passed, among them the faults of the second top: the M2 piece in the GDS
and the M4.S.2 markers at the SRAM pins are gone.

==================================== =========================================
figure                               top
==================================== =========================================
setup WNS, SS (func, mbist / shift)  +1.0 ps / +416 ps
hold worst                           -5.0 ps (FF), on 11 scan hops
clock skew / port skew / clock slew  207 ps / 149 ps / 93.8 ps (TT)
power, MBIST workload (TT)           153.2 mW, of which 142.7 mW the slices
static IR drop, MBIST workload       1.00% (7.0 mV), limit 1.9%
static IR drop, func workload        1.04% (7.3 mV), 152.6 mW
utilization                          72.7% (die 520 x 313.74 um)
cells, own / all levels              18,337 / 196,531
coverage, lines / branches           99.4% / 98.7%
mutants, all / control               93.3% / 95%
==================================== =========================================

The top counts each slice with the power of the slice's recorded run, which
is its MBIST figure (17.84 mW), in either workload, so the func figure here
is not the func workload's own. The grid's drop fell from 2.55% on the
single 50 um straps of the second top to 1.00% on the mesh, at 1.42 times
the power.

Project checks
~~~~~~~~~~~~~~

``make signoff`` was stopped once the top's sign-off run had written its
report, since its project checks run one after another and would have
ended after the session's time. The same checks ran on the same build by
hand: ``make check-flat`` once for each mode (``CHECK_MODES=func``,
``shift``, ``mbist``, each with its own ``CHECKS_DIR``), and ``make -k -j 4
fourstate check-capture netsim-slice-scan netsim-scan-negative
netsim-top-scan netsim-top-mbist check-slvt check-hold check-chains
check-clocks check-bumps``.

.. code-block:: text

   FOURSTATE PASS: no control output unknown after reset, 2877 ns
   capture_timing: pass (slice and top, final layouts)
   slvt_share sre_slice: 13.40% of 26,103 cells; sre_top: 9.71% of 23,708 (limit 25%) pass
   hold_buffers sre_slice: 2.02% of cell area; sre_top: 2.71% (limit under 8%) pass
   chain_lengths sre_top: 16 chains of 2396 to 2397 flops, 0.04% apart (limit 1%) pass
   scan shift, slice final.v: both chains of 2,169 flops pass; the negative copies fail
   clock sre_top func ss clk: skew 80.1 ps at 3445 port registers (each within 42.0 ps) FAIL
   bumps: VDD and VSS 60 bumps each, 300 points, equal to signoff/sre_top_bumps.toml
   SCAN SHIFT PASS: 16 chains, 4858 shifts (top final.v with the slice's final.v)
   MBIST PASS: pass 1, 0 of 48 macros failed; done after 18072 to 18357 core cycles
   MBIST with u_slice5.u_trie.u_trie_level2 bit 37 of word 154 stuck at 1: 1 of 48 macros failed

The negative tests (``make -k -j 3 checks-negative check-bumps-negative``)
all failed their bad inputs for the expected reason but one: the clock
check's, whose damage script had turned the busiest leaf of all into a
delay cell, on this slice a ``ring_clk`` leaf inside that clock's 500 ps
window. The script now damages the busiest ``clk`` leaf (commit 6d7f85b),
and ``make check-clocks-negative`` then failed the skewed database (131 ps
against 42 ps), the slew limit of 20 ps and the missing database, as it
must.

Flat timing (``checks/flat_timing.tcl`` in sta, both levels' sign-off
netlists and SPEF, the slice's eight times):

.. code-block:: text

   mode   corner   flat WNS  flat hold    top WNS   top hold  slice WNS slice hold
   func   ss          -68.3      -22.2        1.4        3.4        3.1       19.6
   func   ff           78.0      -54.7      130.4       -5.0      106.5        2.3
   shift  ss          281.3      -21.1      416.2        3.4      812.7       18.9
   shift  ff          460.3      -54.2      578.4       -5.0      889.0        2.3
   mbist  ss          -68.3      -22.2        1.4        3.4        3.1       19.6
   mbist  ff           78.0      -54.7      130.4       -5.0      106.5        2.3

Flat hold inside slice 7's parser is 57 ps worse than the slice alone at
FF, and flat setup on a scan input of result stage 7 is 70 ps worse than
the top alone at SS. The levels' own runs do not see it: the slices'
registers are clocked later against the top's registers than the slices'
Liberty views tell the top. This is the largest open item; both
``clock_tree`` and ``flat_timing`` are in ``signoff/pending``.
