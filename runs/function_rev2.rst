Function sign-off of metal revision 2
=====================================

Metal revision 2 (release 1.5) changes two things that are seen at the
pins. A packet whose locator and function are found in the SID table only
in entries of behavior 3 punts ``sidoff`` (13) where it punted ``sidmiss``
(9), and the IDCODE's version field goes from 1 to 2. The changed sources
are ``eco/1.5/rtl/slice/sre_sid_table.sv`` and ``eco/1.5/rtl/top/sre_tap.sv`` (since
replaced by ``eco/1.5/rtl.patch``, whose patched copies are identical to them),
and ``rtl/`` keeps release 1.4's function.

The reference model takes the revision from the define
``SRE_METAL_REVISION`` (1 unless given), and the bench reads the expected
punt and IDCODE from the model. ``designs/sre_slice_rev2.json`` and
``designs/sre_top_rev2.json`` list every source by name, with eco/1.5's two
files in place of rtl/'s, and give the bench ``"defines":
{"SRE_METAL_REVISION": 2}``. signoff passes a design file's bench defines
to Verilator as ``-DNAME=VALUE`` (the bench's build command in the runs
below ends ``-DSRE_METAL_REVISION=2``). ``design.json`` and
``designs/sre_slice.json`` are unchanged, so release 1.4's sign-off builds
the bench at revision 1.

New cases
---------

The lookup run now ends with nine SID keys per slice, each sent with inner
IPv6, IPv4 and Ethernet, and once with segments left 1 (segleft must win):

================== ============================== ==============================
key                way 0                          way 1
================== ============================== ==============================
KEY_OFF_WAY0       behavior 3                     invalid
KEY_OFF_WAY0_HIT   behavior 3                     End.DT6
KEY_OFF_WAY0_OTHER behavior 3                     End.DT6 of the function with
                                                  bit 0 flipped
KEY_OFF_WAY1       invalid                        behavior 3
KEY_OFF_WAY1_HIT   End.DT6                        behavior 3
KEY_OFF_WAY1_OTHER End.DT6 of the locator with    behavior 3
                   bit 0 flipped
KEY_OFF_BOTH       behavior 3                     behavior 3
KEY_OFF_INVALID    behavior 3, valid bit low      behavior 3, valid bit low
KEY_MISSING        invalid                        invalid
================== ============================== ==============================

Each result is checked against the model, and the run also counts the
punts of both reasons (120 of the disabled punt and 48 sidmiss at revision
2, 168 sidmiss at revision 1) and needs a hit in each way. The mixed
traffic loads the same words and draws these keys and ``KEY_NONE_BEHAVIOR``
at random, with random inner types, framing cases and pauses, and at
revision 2 it must reach reason 13 as well as 1 to 12. The TAP and reset
runs compare the IDCODE with the model's. The model's self-tests
(``make model``) now run at both revisions, with the same cases worked by
hand.

Three tests outside the change came from survivors of the mutant draws
on the new logic (see below): memory BIST entry behind a packet that walks
to trie level 3, a 1 at the end of each unlisted TAP code's shift, and a
set run request that Test-Logic-Reset by TMS must clear.

We saw the new count fail once on a bad bench. A copy of
``tb/sre_tb_pkg.sv`` that writes KEY_OFF_WAY0's way-0 word as End.DT6, built
in the scratch build folder at revision 2 on eco/1.5's sources, forwards those
packets in the model and the design alike, and the lookup run ended::

   BENCH FAIL 95608.360 ns: behavior 3 cases gave 96 punts of reason 13

The model's self-tests were seen to fail on a copy of the model that punts
9 at revision 2: six checks, ``FAIL both ways behavior 3`` among them, got
punt 9 where they expect 13.

Runs
----

Every run was ``nice -n 19 ... -j 3`` with its own ``--out`` in a scratch
build folder. The revision 2 configurations are copies of
``signoff/sre_slice.toml`` and ``signoff/sre_top.toml`` with only ``design``
changed to the files above, and were not committed::

   signoff run signoff/sre_slice.toml --only design,bench,coverage,mutants -j 3 --out build/a2_slice_14
   signoff run signoff/sre_top.toml --only design,bench,coverage,mutants -j 3 --out build/a2_top_14
   signoff run build/cfg/sre_slice_rev2.toml --only design,bench,coverage,mutants -j 3 --out build/b2_slice_rev2
   signoff run build/cfg/sre_top_rev2.toml --only design,bench,coverage,mutants -j 3 --out build/b2_top_rev2

All four ended ``SIGNOFF PARTIAL`` with 4 passed, on the bench of commit
a34480b. The same four on the bench before the TAP and entry tests below
(commit ab04cce) gave the same figures and mutant verdicts. The column 1.4
before is the ``make signoff`` run of 5bd0f0d (runs/signoff.rst), with the
bench as it was then.

=================================== ============== ============== ==============
figure                              1.4 before     1.4, this      revision 2
                                                   bench
=================================== ============== ============== ==============
slice lines                         478 of 478     478 of 478     480 of 480
slice branches                      241 of 244     241 of 244     242 of 245
slice mutants, all / control        29/30, 20/20   29/30, 20/20   29/30, 20/20
slice survivors                     29             29             29
top lines                           723 of 727     723 of 727     725 of 729
top branches                        382 of 387     382 of 387     383 of 388
top mutants, all / control          28/30, 19/20   28/30, 19/20   28/30, 19/20
top survivors                       3, 27, 93      3, 27, 93      3, 27, 93
bench runs, processor time, slice   25.2 s         31.1 s         32.5 s
bench runs, processor time, top     29.1 s         27.1 s         26.0 s
=================================== ============== ============== ==============

The processor times were read on a shared machine, and the same bench read
24.1 s to 32.5 s at the slice in the runs of this record. The mutants of
each level have the same numbers and verdicts at both revisions, and they
are those of runs/mutants.rst. The lookup run now takes 96 us of simulated
time (73 us before), the mixed runs up to 201 us (180 us) and the tap run
41 us (39 us), under the 250 us watchdog. At revision 2 the
mixed traffic gave 34 and 37 punts of reason 13 (seeds 1 and 2), and the
coverage check reached the new branch of ``sre_sid_table`` at both levels.

Mutants on the new condition
----------------------------

The sign-off draw has no mutant on ``way0_match``, ``way1_match`` or
``sid_off`` at either level. To judge the new logic we ran the slice's
mutants check twice (the default draw and ``--seed 2``) with every other
module of the slice under ``[[mutants.keep]]``, so that all its mutants
fall in ``sre_sid_table`` and the slice's own glue, and the top's once
with every module but ``sre_tap`` kept. These configurations are scratch
copies and were not committed, and their verdicts say nothing about the
bars. The mutants on the new lines of ``sre_sid_table``:

===== ====== ============================================== ===================
draw  mutant change                                         verdict
===== ====== ============================================== ===================
1     7      line 157: the valid and locator terms of       caught (lookup)
             ``way1_match`` inverted
1     10     line 171: ``way0_match | way1_match`` stuck    caught (lookup)
             at 0 in ``sid_off``
1     13     line 155: the locator compare of               caught (workload)
             ``way0_match`` stuck at 0
1     14     line 155: the function compare of              caught (lookup)
             ``way0_match`` stuck at 1
2     0      line 171: ``way0_match | way1_match`` stuck    caught (lookup)
             at 1 in ``sid_off``
2     21     line 155: ``way0_read_data[62]`` inverted in   caught (workload)
             the locator compare of ``way0_match``
2     5      line 161: ``way0_hit`` stuck at 0              caught (workload)
2     20     line 161: ``way0_read_data[42]`` stuck at 1    caught (workload)
             in the behavior compare of ``way0_hit``
===== ====== ============================================== ===================

The TAP draw put no mutant on the IDCODE constant itself. Its mutant 91,
the IDCODE case of the Capture-DR load stuck at 0, was caught by the tap
run.

The same draws left survivors in logic that the change does not touch.
Three of them showed a gap in the bench, which now has a test for each. We
saw each fail the new bench on the draw's own mutant netlist (rebuilt with
the new bench, revision 2) and pass without the mutant:

* Slice draw 2, mutant 104: ``trie_busy`` left out of ``slice_idle``. The
  packet that memory BIST entry waits for now walks to trie level 3, and
  the mbist run fails: ``result 05412a8044004025 ... nhop 40977 ... level
  1, expected 05412a80d000402d ... nhop 41012 ... level 3``.
* TAP draw, mutant 2: BYPASS code 0000 taken for MBIST_RUN. The unlisted
  codes' shift now ends with a 1, and the tap run fails: ``slice 7:
  hdr_ready low outside reset and memory BIST``.
* TAP draw, mutant 98: Test-Logic-Reset does not clear the run request.
  The tap run now sets the request and leaves memory BIST by five TMS
  cycles alone, and fails: ``slice 0: hdr_ready not high 200 cycles after
  Test-Logic-Reset by TMS``.

We found no test at the pins for the others. Our reading of the RTL,
which was not proved, is that none of them changes what the pins show:

* Slice draw 1, mutant 2: the trie's ``scan_en`` stuck at 1, which holds
  its clock gates open.
* Slice draw 1, mutants 91 and 92: ``slot_valid``, and ``slot_punt ==
  4'd0``, stuck at 1 in the SID table's ``pipe_request``. Each adds SID
  reads and holds a ring access back by a cycle at most.
* Slice draw 1, mutant 103, and draw 2, mutants 8 and 26: ``result_busy``
  left out of ``slice_idle``. The formatter reads no table, so the collars
  can take the macros while it holds the last result.
* Slice draw 2, mutant 92: the SID table's ``out_valid`` without its
  reset. It falls one cycle later, while the stages behind it are still
  in reset.
* TAP draw, mutant 1: bit 10 of ``bist_cmd`` (the background) stuck at 1
  into slice 3. March C- reads both values of every bit in any
  background, so the stuck bits that the SRAM models inject are found and
  reported at the same address.
* TAP draw, mutants 11 and 15: ``test_mode`` inverted at the top's core
  reset synchronizer (as survivor 3 of runs/mutants.rst) and stuck at 0 at
  one ring clock mux (test mode only).

Revision 2's bench on release 1.4
---------------------------------

A scratch design file equal to ``design.json`` (rtl/'s files) with the
bench at revision 2 must fail, and does::

   signoff run build/cfg/sre_top_rev2_on14.toml --only design,bench -j 3 --out build/c2_top_rev2_on14
   FAIL  bench        12 of 17 items passed, 70 s

Runs mixed, mixed with seed 2 and lookup fail on the disabled entries, and
tap and reset_all on the IDCODE:

.. code-block:: text

   BENCH FAIL 95484.040 ns: slice 7: result 9c00000000000000 tag b01a (punt 9 behav 3 strip 0 vrf 0 nhop 0
     loc 0 func 0x0000 segs 0 level 0 way 0), expected dc00000000000000 tag b01a (punt 13 behav 3 strip 0
     vrf 0 nhop 0 loc 0 func 0x0000 segs 0 level 0 way 0)
   BENCH FAIL 174433.960 ns: slice 5: result 9c00000000000000 tag 45e4 (punt 9 ...), expected dc00000000000000
     tag 45e4 (punt 13 ...)
   BENCH FAIL 2387.700 ns: IDCODE after TRST reads 15e0e001, expected 25e0e001 of metal revision 2
   BENCH FAIL 21387.700 ns: IDCODE reads 15e0e001, expected 25e0e001 of metal revision 2

Not run
-------

Only the function checks named above were run. gatesim, equiv, rtl and the
layout checks of revision 2 belong to its own sign-off on the ECO
databases. The four-state simulation (``tb/sre_top_fourstate_tb.sv``) and
the routed-netlist TAP bench (``netsim/``, which takes the IDCODE from
``handoff/sre_top.bsdl``) still expect 0x15E0E001 and were not run at
revision 2.
