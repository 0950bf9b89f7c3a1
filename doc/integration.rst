Integration notes
=================

Anhydrite-SRE is delivered as one hard block, ``sre_top``, which contains
eight copies of the hardened slice ``sre_slice``. The chip places the top
between the DPU's header parsers and its result consumers, feeds it from
bumps over its whole area, and reaches it from the host through the table
ring and from the tester through scan and the TAP.

The release handed off is 1.5.1, and the figures below are those of its
sign-off runs at the release line's commits 96876ed (slice) and 91c5368
(top), in the build folder of its ``make signoff`` run on commit 271a22e
(runs/metal_rev2_1.rst), unless another run is named. Release 1.5.1 is
metal revision 2.1 on release 1.5's slice, which is metal revision 2 of
release 1.4 (commit b250b5f). It keeps 1.4's placement and clock tree, so
a figure that no later run measured is taken from 1.4's ``make signoff``
run (runs/signoff.rst). Both levels carry spare cells for a metal-only
change (doc/eco.rst). Every figure that rests on
the typical-only SRAM views is an estimate.

Hand-off views
--------------

Both levels are handed off, the top for the chip and the slice for anyone
who rebuilds the top. ``make views`` builds them from the routed layouts
into ``build/handoff``, and ``make signoff`` does so at its end.
``build/handoff/MANIFEST.txt`` lists each file with its level, corner and
the commit it was built from. The Liberty models are written one corner to
a session, without the clock ports' driving cells.

======================== ============================================================
view                     contents
======================== ============================================================
GDS                      the routed layout of ``sre_slice`` and ``sre_top``
LEF abstract             outline, pins and routing blockages (slice M1 to M6, top M1
                         to M7 for signals and M8 and M9 for power)
Liberty                  timing models at SS (0.63 V, 100 C), TT and FF, two files per
                         corner and level, the second for min analysis
                         (``sre_top_ss_min.lib``, ``sre_slice_ss_min.lib`` and so on)
netlists                 gate-level Verilog after routing, with scan inserted
SPEF                     extracted parasitics at the slow and fast corners (the kit
                         has one set of extraction rules, so the two are the same)
SDC                      one file per mode (``func``, ``shift``, ``mbist``) and level,
                         written from the routed layout with each port budget
                         resolved to a register's clock pin
scan chain definitions   the 16 chains of the top (and the two chains of the slice),
                         with their order, lengths, lockup latches and pins
TAP instruction          ``handoff/sre_top.bsdl``, ``sre_top.icl`` and ``sre_top.pdl``
description              (see Test access below)
======================== ============================================================

The timing model of each level is a pair of files at each corner, and an
STA must read both, the first for max and the second for min analysis. For
the top in OpenSTA that is:

.. code-block:: tcl

   read_liberty -max sre_top_ss.lib
   read_liberty -min sre_top_ss_min.lib

OpenSTA's ``write_timing_model`` gives each output one clock-to-output arc
for each clock edge, built from the latest arrival at that output. Read
alone, the first file makes every output 8 to 30 ps late in a hold check at
the top and 4 to 16 ps late at the slice (the most at SS). The min file is
the same model with each clock-to-output table moved down by the gap
between the earliest and the latest arrival at that output. Both arrivals
are measured on the routed level in the session that writes the model.
Every other group, the hold checks and clock-tree paths included, is the
same in both files. The arcs from ``test_mode`` to ``scan_out`` keep their
latest delays, because ``test_mode`` is held by case analysis in every
mode. The top's models are written and checked with the slice's pair read
in the same way, so the top's min file carries the slices' earliest
outputs.

The slice's models are written from ideal edges at every pin. Each
setup and hold check is then a table over the input's own transition
(5 to 640 ps) and its clock pin's (5 to 160 ps), and each clock-to-output
table gains a row for each clock pin transition, all measured on the
routed slice. The top drives the slice's pins from its own cells and
tree, and on release 1.4 one MBIST input reached its pin with 446 ps of
transition, so a check measured from one standard drive would not do.

The slice's models also carry its own OCV (5%, 10% on the SRAMs), which
``write_timing_model`` leaves out. Each setup and hold check of an input
is measured with the derates on the routed slice, and each clock-to-output
table holds the derated arrival divided by 1.05 (latest) or 0.95
(earliest), because the level above derates the model's delay arcs again
as cells but not its checks. The top's own layout flow and sign-off read
only one slice file a corner and judge hold at FF, so the slice's first FF
file carries the earliest arrivals and is the same as its min file. Their
hold analysis at SS still sees the slices' outputs late by up to 17 ps,
and their setup analysis at FF early by up to 10 ps. The top's models do
not carry the top's own OCV.

``make check-views`` reads the pair as above and compares each port's
setup, hold and clock-to-output figures, and the clock insertion, with the
routed top at each corner. Every figure must agree within 2 ps.

Scan capture (``test_mode`` 1, ``scan_en`` 0) has no SDC among the views.
In capture ``clk`` and ``ring_clk`` are one clock, so the crossings between
them have a real hold check, which the project times on each final layout
with ``constraints/sre_slice_capture.sdc`` and ``sre_top_capture.sdc``
(``make check-capture``). A chip-level capture analysis needs the top's
capture file as well.

Pins
----

The top is about 520 by 300 um. Its pins are placed as follows:

============ ===================================================================
edge         pins
============ ===================================================================
north        ``hdr0_*`` to ``hdr3_*``, each facing its slice (slices 0 to 3,
             west to east)
south        ``hdr4_*`` to ``hdr7_*``, each facing its slice (slices 4 to 7,
             west to east)
east         ``res0_*`` to ``res7_*``, spread along the edge
west         ``ring_*`` and ``jtag_*``, and ``clk`` at the spine
============ ===================================================================

The LEF abstract gives the place of each pin, including those of
the reset, scan and ``test_mode`` pins. Signals route on M1 to M7, and M8
and M9 carry power only.

Within the top, each slice has its header pins on its outer edge and its
result, ring, MBIST, scan and clock pins on its spine edge. The south row is
the north row mirrored about the x axis.

Timing at the top pins
----------------------

==================== ==================================== ============ =========================
pins                 direction                            clock        budget
==================== ==================================== ============ =========================
``hdrN_valid``,      in                                   ``clk``      546 ps input delay (65%)
``hdrN_first``,
``hdrN_last``,
``hdrN_data``,
``hdrN_tag``
``hdrN_ready``       out                                  ``clk``      546 ps output delay (65%)
``resN_*``           out                                  ``clk``      378 ps output delay (45%)
``ring_*``           in and out                           ``ring_clk`` 40% of 10 ns
``jtag_*``           in and out (TDO on the falling edge) ``jtag_tck`` 40% of 40 ns
``scan_*``,          in and out                           ``clk`` in   40% of 10 ns
``test_mode``                                             shift
==================== ==================================== ============ =========================

The core clock has 25 ps of setup and 8 ps of hold uncertainty, and the
ring clock (100 MHz) and TCK (25 MHz) are asynchronous to it and to each
other.

We count these budgets from the mean clock arrival at the registers.
Inside the top, the clock tree drives each slice's ``clk`` pin early by that
slice's insertion delay at each corner, so the slices' registers and
the top's share one mean arrival. The top's budgets assume that the chip's
tree treats the top in the same way and drives its ``clk`` pin early by the
top's insertion delay, which the top's Liberty gives for each corner.
A clock that reaches the top late costs ``hdr_ready`` setup at SS and the
header inputs hold at FF, which has the smallest margin across the
hierarchy (see Open items). The run records of release 1.5 do not give
``hdr_ready``'s own setup margin.

Clock latency
-------------

The table gives each level's clock latency from its ``clk`` pin to its
registers: the mean over the registers, each counted midway between its
early and late arrival, from the sign-off runs of release 1.5.1 (``clocks``,
func mode), and the range of the registers from release 1.4's clock tree
check (``make check-clocks``, runs/signoff.rst), which times SS and FF only,
on the clock tree that 1.5 and 1.5.1 keep (their ``frozen`` checks). The
minimum and maximum clock-tree paths that the Liberty views carry are not
recorded for this release.

===== ================== ===================== ================= ==============
level corner             mean register arrival registers         view min / max
===== ================== ===================== ================= ==============
slice SS (0.63 V, 100 C) 195.3 ps              181.5 to 233.0 ps not measured
slice TT                 147.8 ps              not measured      not measured
slice FF                 120.8 ps              111.5 to 148.2 ps not measured
top   SS                 441.4 ps              411.5 to 468.9 ps not measured
top   TT                 345.3 ps              not measured      not measured
top   FF                 291.9 ps              262.1 to 315.4 ps not measured
===== ================== ===================== ================= ==============

The chip's tree should reach the top's ``clk`` pin earlier than its own
registers by the top's mean at each corner. The top's registers lie
within 30 ps of their mean at SS and FF, inside the 42 ps that the check
allows.

Power
-----

The top is fed from VDD and VSS bumps over its whole area, each rail on a 50
um pitch and the two rails interleaved, which comes to about (520 / 50) x
(300 / 50), or 10 x 6 = 60 bumps per rail. The top's M8 and M9 straps form
a mesh of 2 um straps, VDD and VSS alternating every 5 um, so that each bump
stands over a crossing of two straps of its own rail. The VDD bumps are
centred at (28.58 + 50 i, 28.58 + 50 j) um and the VSS bumps at (53.58 + 50
i, 53.58 + 50 j) um from the die's lower left corner, for i = 0 to 9 and j =
0 to 5. Sign-off feeds each rail at five points 3 um apart along the M9
strap under each bump's 16 um landing pad (``signoff/sre_top_bumps.toml``,
written from the grid by ``flow/bump_sources.tcl``). The chip's bump map
must therefore put a landing pad of the right rail over each of those
points.

Power by workload, at TT from the routed layouts and gate-level activity
of the testbench (the SRAMs' power from their Liberty views):

=================================== ============== ==============
workload                            slice          top
=================================== ============== ==============
concurrent memory BIST (signed)     18.02 mW       155.2 mW
line-rate End.DT6 traffic           not measured   not measured
=================================== ============== ==============

The MBIST figures are release 1.5.1's signed runs (``sre_slice_rev2_1``
and ``sre_top_rev2_1`` in runs/signoff.csv, 18.02 and 155.18 mW, as 1.5's),
and the top counts each slice with the slice's own run. The line-rate
workload was not run on release 1.5 or 1.5.1. On release 1.4's it drew less than MBIST at both levels
(runs/power_ir.rst).

The static IR budget is 3% per rail at 1.25 times the heavier of two
workloads (line-rate minimum-size End.DT6 traffic and concurrent memory
BIST). Of the 2.4% that this leaves at the workload, 1.9% is taken from the
landing pads to the slice pins and 0.5% inside the slices. Any drop above
the landing pads belongs to the chip.

DPU side
--------

Each slice serves one pipe through its ``hdrN_*`` and ``resN_*`` pins. The
DPU must keep to these rules:

* A header window is four beats of 32 bytes with byte 0 in bits 255:248.
  The first beat carries ``hdr_first`` and the packet's tag, and the
  fourth carries ``hdr_last``. Idle cycles between beats are allowed.
* The beats must meet the input delay given above at the top pins. The
  DPU's parser can end its extraction stage in logic at its boundary,
  because the block needs only the rest of the cycle to bring the beats
  into its capture flops.
* ``hdr_ready`` meets the output delay given above, which leaves the DPU
  that much of the cycle for its own logic. It is low only in reset and in
  memory BIST, and a beat is taken only on an edge where it is high.
* Results have no back-pressure. The DPU must take a result in every
  cycle in which ``res_valid`` is high.

Every packet gives one result, in the order in which the packets ended,
at a fixed latency of 15 cycles from the ending beat at the top pin. The
tag of the first beat comes back in ``res_tag``. A packet that breaks the
framing is punted (reason framing) and reads no table, and so is a packet
still open when memory BIST begins. After a core reset or memory BIST a
slice drops beats until one with ``hdr_first``, so the DPU can simply go
on with its traffic and the rest of a cut packet gives no result.

Host side
---------

The host reaches the tables and the counters through the ``ring_req_*``
and ``ring_rsp_*`` pins on ``ring_clk``. A request is taken on an edge
with ``ring_req_valid`` and ``ring_req_ready`` both high. The master keeps
one request outstanding, so ``ring_req_ready`` stays low until the response
has been given with ``ring_rsp_valid`` for one cycle. ``ring_req_target``
selects slice 0 to 7 or the counters (8), and ``ring_req_table`` and
``ring_req_addr`` select the word. Frame and table formats are given in the
interface specification, sections Ring, Tables and Counters.

A slice answers with an error while its core domain is in reset or in
memory BIST, and for an address outside a table. A write answered with an
error because of a core reset may still have landed, so the host writes it
again after the reset. A request outstanding
when ``ring_rst_n`` is asserted gets no response, and its write may or may
not have landed, so the host repeats it after the reset.

Core reset and memory BIST clear the locators' valid bits, and memory BIST
also destroys the SRAM contents. After power-up, after a core reset and
after memory BIST, the host loads the SID, VRF and trie tables first and
the locators last, so that no packet matches a locator before its tables
are in place. Until then packets punt (locator).

Route changes are made before the old route is broken. The host writes the new
nodes first and then the one word that points to them (a VRF entry or a
parent node), and only then reuses the old nodes. A packet reads all its
tables within about ten cycles, and two ring writes to one slice are more
than 100 core cycles apart, so a packet sees either the old route or
the new one.

Test side
---------

Scan
~~~~

The design has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
two per slice plus an equal share of the top's flops, with lengths within
1% of each other. With ``test_mode`` high the top's clock muxes put the ring
domain on the core clock and the reset synchronizers pass their pins
through, so the patterns control the resets. ``scan_en`` high shifts the
chains and opens all clock gates. Shift runs at 100 MHz on ``clk``. The
TAP, the TCK flops with asynchronous clear and the reset synchronizers are
not on the chains. ``test_mode`` and ``scan_en`` must be low in normal use.

The longest chain has 2,397 flops, so a load or unload takes 2,397 shift
cycles, 24.0 us at 100 MHz. The lockup latches add no cycle.

TAP and resets
~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its codes,
IDCODE value and data registers are given in the interface specification,
section Test access port. It has no boundary register, so EXTEST and SAMPLE
are not provided. ``jtag_trst_n`` clears the TAP asynchronously, with TCK
running or stopped, and the chip must hold it low at power-up. ``rst_n``
and ``ring_rst_n`` need their clocks running while they are low. The least
length of each reset is given in the interface specification, section
Resets.

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- at speed on all 48 SRAMs at once and needs the
core clock at its functional frequency. It is run through the TAP as
follows:

#. Load the instruction MBIST_RUN, shift in 1 and pass Update-DR.
   Each slice lowers ``hdr_ready``, drains, and the March starts once all
   eight slices are idle.
#. Load MBIST_STATUS and read its 434 bits until the first bit (done)
   is 1. The March takes 17,920 core cycles (15.1 us), and one read
   of the register takes 434 TCK cycles (17.4 us), so the second read
   normally finds done set.
#. From the same read, take pass and each macro's fail flag and first
   failing address, in the order given in the interface specification,
   section Memory BIST.
#. Load MBIST_RUN again and shift in 0. This ends memory BIST, and the
   slices raise ``hdr_ready``. The status stays readable until the next run
   or a core reset.
#. Reload the tables over the ring as described for the host side.

A core reset during memory BIST stops the March, and it starts again from
the beginning if the run request is still set. A TAP reset clears the run
request and so ends memory BIST.

Test access
-----------

Chip test receives two descriptions of the block's test logic. The scan chain
definitions are traced from the routed netlists, and the TAP is described in
BSDL, with its memory BIST registers in IEEE 1687 ICL and the memory BIST
procedures in PDL. The gate-level benches run from the same files, so a
description that does not match the layout fails them.

Chain definitions
~~~~~~~~~~~~~~~~~

``make handoff`` writes ``build/handoff/sre_top_chains.txt`` with
``handoff/chain_file.tcl``, and ``sre_slice_chains.txt`` for the slice alone.
The script links the top's routed netlist with the slice's and follows each
chain from ``scan_out[i]`` back to ``scan_in[i]``, through buffers,
inverters, the ``test_mode`` gates at the chain outputs and the eight
slices. It also traces the clock pin of every cell back to its port. The
cell order changes with every layout, so the file is rebuilt from the
netlists and is not committed.

The file is plain text, and lines that start with ``#`` are comments. After
the lines ``design sre_top`` and ``chains 16`` each chain is a block of these
lines:

======================================= ===================================================
line                                    meaning
======================================= ===================================================
``chain I``                             start of chain I
``scan_in PIN``, ``scan_out PIN``       its scan input and output
``scan_enable scan_en 1``               the pin and value that select the scan inputs
``test_mode test_mode 1``               the pin and value that open the chain outputs and
                                        put the ring flops on ``clk``
``shift_clock PIN ...``                 the pins that take the shift clock (``clk`` at the
                                        top, ``clk`` and ``ring_clk`` in the slice)
``shift_period 10.0``                   shift clock period in ns
``length N``                            flops, which is the number of shift cycles
``latches N``                           lockup latches, which add no shift cycle
``inversion 0`` or ``1``                1 when ``scan_out`` gives the scan-in bit inverted
``flop P EDGE DOMAIN INV NAME MASTER``  one scan flop, P counted from ``scan_in``
``latch - EDGE DOMAIN INV NAME MASTER`` one lockup latch
``end``                                 end of the chain
======================================= ===================================================

Cells are listed in shift order from ``scan_in``. EDGE is the shift clock
edge at which the cell takes its bit: ``rise`` for the flops, and ``fall``
for the lockup latches, which are open while their clock is low. DOMAIN is
the cell's functional clock, which is the first clock net behind a test
clock mux (``master_ring_clk`` at the top) or else the clock pin. INV is 1
where the cell's output (QN of a flop, Q of a latch) carries the scan-in
bit inverted. The ``SDFHx1`` flops have only an inverted output, so INV
alternates along a chain. NAME is the instance name as static timing gives
it, with ``/`` between levels and a backslash before the brackets that
belong to a name. Here chain 1 crosses from the top's core flops into the
ring master's:

.. code-block:: text

     flop 225 rise clk 1 u_counters.count_high\[19\]\[4\]$_SDFFCE_PN0P_ SDFHx1_ASAP7_75t_L
     latch - fall clk 1 scan_lockup_2 DLLx1_ASAP7_75t_L
     flop 226 rise master_ring_clk 0 snapshot_addr\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L

After N shift cycles the flop at position P holds the bit that was applied
at ``scan_in`` before rising edge N - P + 1, so the first bit shifted in
ends next to ``scan_out``. A bit applied before rising edge k appears at
``scan_out`` after the falling edge of cycle k + N - 1, when the lockup
latch at the chain's end opens.

``make check-chain-file`` holds both files to the netlists. It searches
every link forward from ``scan_in`` through the listed cells to ``scan_out``,
checks each cell's polarity, clock, shift edge and scan enable, and requires
every scan flop and lockup latch of the netlist to be listed exactly once.
``make check-chain-file-negative`` shows it failing on a copy with two
neighbouring flops swapped and on one with a chain length changed.
``make netsim-top-scan`` shifts random patterns through all 16 chains of
the routed netlist with the lengths, inversions, pin values and shift period
of the file.

TAP description
~~~~~~~~~~~~~~~

The instruction codes, register lengths and the IDCODE value are those of
the interface specification, section Test access port. They are design
facts, so their descriptions are committed:

========================== ==============================================================
file                       contents
========================== ==============================================================
``handoff/sre_top.bsdl``   TAP pins, instruction length, every opcode, Capture-IR value,
                           IDCODE and the lengths of MBIST_RUN and MBIST_STATUS
``handoff/sre_top.icl``    the fields of MBIST_RUN and MBIST_STATUS, their capture and
                           reset, and an AccessLink to the BSDL entity
``handoff/sre_top.pdl``    the procedures ``mbist_start``, ``mbist_poll``,
                           ``mbist_check`` and ``mbist_stop``
========================== ==============================================================

The block has no boundary-scan cells, so the BSDL has no boundary register.
``BOUNDARY_LENGTH``, ``BOUNDARY_REGISTER``, EXTEST and SAMPLE/PRELOAD, which
IEEE 1149.1 requires of a packaged part, are left out, and the chip's own
BSDL has to describe this TAP as an embedded one. Every code that selects no
other register is listed as a BYPASS opcode.

Memory BIST is run with the sequence below. An instruction scan from
Run-Test/Idle back to Run-Test/Idle takes 10 TCK cycles, and a data scan of
n bits takes n + 5. Bits are given in shift order, the first bit out of
``jtag_tdo`` being bit 0.

==== ================================= ============ ========================================= ===============
step TAP operation                     TDI          TDO and what to check                     PDL procedure
==== ================================= ============ ========================================= ===============
1    ``jtag_trst_n`` low, then one TCK
     with TMS 0 to Run-Test/Idle
2    instruction scan                  1000         0001 (Capture-IR)                         ``mbist_start``
3    data scan, 1 bit                  1            the request in force (0), and Update-DR   ``mbist_start``
                                                    sets the run request
4    instruction scan                  1001         0001                                      ``mbist_poll``
5    data scan, 434 bits               zeros        bit 0 is done, and the scan is repeated   ``mbist_poll``
                                                    until it is 1
6    the last scan of step 5, or       zeros        bit 1 is pass, and macro m has its fail   ``mbist_check``
     another like it                                flag in bit 2 + 9m and its first failing
                                                    address in bits 3 + 9m to 10 + 9m
7    instruction scan                  1000         0001                                      ``mbist_stop``
8    data scan, 1 bit                  0            1, and Update-DR clears the request,      ``mbist_stop``
                                                    which ends memory BIST
==== ================================= ============ ========================================= ===============

The run takes about 18,500 core cycles (15.5 us) and one scan of step 5
takes 439 TCK cycles (17.6 us), so the second scan normally reads done.
A scan captured before done reads all zeros. After step 8 the tables are
reloaded as described for the host side.

``make netsim-top-mbist`` runs this sequence on the routed netlist from
the three files. It first loads every opcode and checks the register it
selects for its length and capture, then runs the four procedures clean,
from a random start and with one stuck bit. ``make netsim-tap-negative``
shows it failing on a BSDL whose MBIST_STATUS opcode is taken by a BYPASS
code and on a description whose MBIST_STATUS is one bit too long.

Metal revision 2
----------------

Release 1.5 (commit acf5ab7) is metal revision 2 of release 1.4: a key
held only in entries of behavior 3 punts ``sidoff`` (13) in place of ``sidmiss`` (9),
and the IDCODE reads 0x25E0E001 (version 2). It is a metal-only change on
spare cells (doc/eco.rst), with no cell added, removed, resized or moved,
so only these masks change, at the slice and at the top alike:

====== ======================================================
layer  polygons and vias that differ, slice / top with slices
====== ======================================================
M1     82 / 137
V1     82 / 137
M2     676 / 1,033
V2     371 / 557
M3     759 / 1,208
V3     134 / 251
M4     202 / 380
====== ======================================================

Every other layer is the same as in 1.4's GDS: the base layers (well, fin,
Gate, GCut, Active, the selects, LIG, LISD, V0 and the threshold layers),
V4 and above, M5 and above, the pin and label layers and the boundary
(``make slice-rev2-layers``, ``make top-rev2-layers``, from
``flow/metal_layers.py``). No placement differs.

The revision's hand-off views are built by ``make METAL_REVISION=2 views``
into ``build/handoff_rev2``, with the same files and manifest as 1.4's.
The slice's LEF and the top's pins are 1.4's. The TAP descriptions are
1.4's ICL and PDL with the BSDL of ``eco/1.5/handoff.patch``, which
``make rev2-sources`` applies to a copy in ``build/rev2_sources``: its
IDCODE_REGISTER version field is ``0010``. The chain files are traced
again from the revision's netlists (``build/handoff_rev2``). Apart from
the netlists and checksums named in their header they equal 1.4's, since
the change touches no scan cell.

Metal revision 2.1
------------------

Release 1.5.1 is metal revision 2.1 on release 1.5's slice (eco/1.5.1,
runs/metal_rev2_1.rst). The slice's ``res_data``, ``res_tag`` and
``ring_out_data`` are zero at its pins in the cycle in which its logic
enters reset, as the interface specification asks; in 1.5 they kept the
word about to leave for that cycle. Seven spare cells of the formatter's
cluster take over the result and frame selects, with no cell added,
removed, resized or moved. The top's netlist and wiring are 1.5's, and
its GDS differs only by the slices' layout. The IDCODE, BSDL, ICL, PDL
and chain files are 1.5's, and the revision's views are built by ``make
METAL_REVISION=2.1 views`` at the release line's commit.

Releases 1.5, 1.5.1 and 1.6
---------------------------

Release 1.6 is synthesized from the RTL of revision 2 with 1.5.1's mend, so
it has the function and the IDCODE (0x25E0E001) of release 1.5.1, and the
same BSDL, ICL and PDL. Its layouts are new: the register banks that hold
their value in most cycles are clock-gated, and every cell, wire and mask
differs from 1.5's. Nothing at the top's ports tells the three apart, so a
chip team tells them apart by the layout it was given. The GDS checksums
(sha256) are:

======= ============= ========================================================
release level         ``final.gds``
======= ============= ========================================================
1.5     ``sre_slice`` eb39da707fb9e26243e8e3ee73496a1b76eb0adb87ac876b99c256e09e9663f7
1.5     ``sre_top``   b97ddda11314f29657b400522f8b5fb65970fd582dcac2c13cb80de1969baed1
1.5.1   ``sre_slice`` a54d35cff53f16e31026e27d3cae06901ee70e754533138194f0c6a76df0aa81
1.5.1   ``sre_top``   41c6e5e7b3afdada3c6cc721ecc7f8b36576763db7bfe651d610bb9f6017ac5a
======= ============= ========================================================

Release 1.6's are given here with its release.

Open items
----------

What a chip team should still know about release 1.5.1 follows. Release
1.5's own run records give its worst flat timing only (last item), so the
other figures are release 1.4's, from its ``make signoff`` run
(runs/signoff.rst) on the layouts that 1.5 keeps:

* Flat hold at FF on the header inputs is the smallest margin across the
  hierarchy: +2.7 ps on ``hdr7_data[5]`` into slice 7 and +4.2 ps on
  ``hdr3_data[52]`` into slice 3, +5.5 to +7.6 ps on the other slices
  (runs/flat_timing.rst). Slices 3 and 7 have the least setup room at
  their header pins and are clocked 7.0 and 8.6 ps after the top
  registers' mean at FF. Flat setup passes in every mode (+9.7 ps at SS).
* The top's own layout flow and sign-off read only the slice's max
  library, so they see the slices' outputs late by up to 16 ps at SS and
  9 ps at FF in hold checks. The hand-off pairs carry the earliest
  arrivals, and flat timing covers the true case.
* The slice's Liberty view carries none of the 5% on-chip variation
  derate on the slice's own clock and input paths, since
  ``write_timing_model`` sets derates aside. Its header-input hold arcs
  are therefore about 9 ps kind at FF against flat timing (8.7 to 9.7 ps
  on every slice of 1.4, runs/flat_timing.rst), and the top's
  view inherits this at its ``hdr*`` ports. A chip-level hold analysis on
  the views should ask about 10 ps more hold at the header inputs than
  the arcs give, or time the header inputs flat.
* The top's Liberty models carry none of the 5% OCV that the top is
  signed with, since ``write_timing_model`` drops the SDC's derates.
  Against the routed top with its 0.95 and 1.05 sign-off derates they read
  up to 54.9 ps kind in setup (SS, ``scan_en``) and 47.7 ps in hold (SS,
  ``scan_out[15]``), 16.2 ps of hold at the header inputs at SS and
  11.0 ps at FF, and 35.1 and 33.2 ps at the result outputs at SS
  (``make views-ocv-gap``, runs/views.rst, on release 1.4's rebuilt
  levels and revision 2's top, which read the same). A chip STA that
  derates the model's arcs covers the outputs but not the input checks,
  so a chip-level analysis should add these figures at the top's inputs,
  on top of the slice view's own share above, or time the top flat. The
  views section above describes the slice models of the 1.6 line; those
  of releases 1.5 and 1.5.1 carry no OCV either.
* The top's clock tree builder can make a leaf that spans registers far
  apart in the spine, and the tree stage moves such pins to a nearer leaf
  after it. One register, ``u_mbist_ctrl.collected_next[377]``, stays
  66 um from its leaf with no other leaf near, at 36.4 ps of clock slew at
  TT (limit 60).
* Metal revision 2 (release 1.5, commit acf5ab7, doc/eco.rst) is built on
  these layouts, signed at both levels and released (see Metal revision 2
  above and runs/metal_rev2.rst). Every item above holds for it, and its
  worst flat hold at FF reads +2.9 ps.
