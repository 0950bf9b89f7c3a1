First make signoff of the 1.6 line
==================================

``make signoff`` on the 1.6 line, from an empty build folder, stopped at the
top's clock tree stage on the leaf check::

    FAIL: scan_lockup_5/CLK is 53.0 um from clkbuf_1_0__f_u_counters.g_counter\[1\].low_clk/Y (net clknet_1_0__leaf_u_counters.g_counter\[1\].low_clk)
    Error: cts.tcl, 429 1 clock sink pins lie more than 40.0 um from the driver of their net

Cause and fix
-------------

The stitch gives each lockup latch the clock net of the flop that launches
into it. Where a chain's core segment ends on a counter or MBIST status
register, that net is the output of a bank's clock gate, and the chain's end
latch stands by the slices' scan ports, far from the bank. The tree stage
took the latches on ``clk`` off before the builder and hung them on tuned
branches afterwards, but not those on the gates' nets, so the builder put
``scan_lockup_5`` in a cluster of the bank's registers. The earlier trials of
the gated tree (runs/tree_builder.rst) happened to end no chain on a gated
register.

The tree stage now takes every lockup latch on a bank gate's output off as
well, and the top's clock branches hang it on ``clk`` like the others. In
shift the gate passes every edge, so the latch still opens after its
launching flop. On this run eight latches came off gated nets::

    Tree: lockup latch scan_lockup_5 taken off u_counters.g_counter\[1\].low_clk
    Clock leaves: 4148 sink pins on 819 clock nets, 0 more than 40 um from their driver, largest 35.3 um (u_result_stage2.near_data\[11\]$_SDFF_PN0_/CLK)

The run
-------

The slice was built by ``make slice-gds`` and ``make -j3 slice-abstract``
with the same recipes, in the checkout's build folder, and ``make signoff``
then took it as built and did everything else. It ran at commit
``4d0a89f`` with the tree stage of ``e2e5508`` (the fix, committed once the
slice's tree stage had run with it). The slice's sign-off ran with
signoff/sre_slice.toml as it was before the ring bench joined it.

============================= ============ ==============================
step                          time         result
============================= ============ ==============================
slice to GDS and views        about 2 h    abstracts 506 to 516 s a corner
slice signoff (3 threads)     2145 s       SIGNOFF PASS, 28 passed
top to GDS                    6289 s       hold ECO 2208 s
top signoff                   see below
============================= ============ ==============================

The slice meets every limit. Against release 1.4's slice it reads:

=============================== =============== ===============
figure                          1.6 line        release 1.4
=============================== =============== ===============
synthesized cells               21,336          24,661
standard-cell area (um2)        3,658.8         3,912.5
setup at SS (ps)                +3.1            +7.3
hold at FF (ps)                 +3.1            +4.1
power, MBIST workload (mW)      14.16           18.02
static IR drop                  0.14%           0.19%
wire length (um)                194,192         210,139
=============================== =============== ===============

The top's stages ended as follows. Setup at SS was repaired from -262.3 ps
at the tree stage (the clock gates' enables, then scan inputs in the output
bank) to -32.6 ps, and from -232.6 to -32.1 ps at global route on the
header pins of the slices, with no overflow. The tree stage's hold repair
put in 902 buffers and left -65.0 ps. The hold ECO found 1,952 endpoints
without the setup room for a buffer, 1,851 of them header data pins of the
slices, and bought 201 buffers and 217 delay-cell swaps, leaving 1,799
endpoints short of hold.

Top sign-off
------------

Every check that has finished passed but three:

* ``slack``: setup met in every mode and corner; hold misses by 19.8 ps at
  FF in ``func`` and ``mbist`` (1,557 of 10,810 endpoints), 20.3 ps in
  ``shift``, 7.8 and 8.6 ps at TT, all on header pins of slice 7, and
  4.2 ps at SS in ``shift`` (``snapshot_data[3]`` into the ring master's
  ``count_pending[3]``).
* ``clocks``: the result port registers spread 51.1 ps from their mean at
  SS, 57.8 ps at TT and 65.4 ps at FF, against 42 ps; and
  ``u_result_stage2.near_data[11]``, the sink farthest from its leaf at
  35.3 um, reads 191.6 ps of clock slew at TT, against 60 ps.
* ``electrical``: three pins over the 320 ps slew limit, the worst
  ``_20417_/A`` at 377.1 ps at SS.

These are the open items of the 1.6 line that runs/tree_builder.rst names
(hold at FF on the slices' header pins, the core registers' spread), now
measured by sign-off on a routed top. Each is listed in signoff/pending with
its figure. The top's setup at SS is +1.1 ps (``func``, ``mbist``) and
+386.3 ps (``shift``), with 0 DRC and router markers, 0.76% static IR drop
and 122.3 mW on the MBIST workload (1.4: 155.2 mW).

The hand-off views were built (456 s). The run was stopped in its project
checks to end the session. Of the 25, 24 had ended: 20 passed, and four
failed, each now in signoff/pending: ``capture_hold`` (two crossing checks
on the top), ``clock_tree`` (the top's registers spread 139.4 ps at SS and
117.8 ps at FF against the 42 ps window), ``hold_buffers`` (4,263 at the
top, 11.95% of its cell area against 8%; the slice 3.88%) and
``flat_timing`` (setup -24.2 ps at SS, hold -7.6 ps at FF in ``func``).
``boundary_timing``, already in signoff/pending, had not ended.
With the rows added, ``signoff run signoff/sre_top.toml --only
slack,clocks,electrical`` lists every failed item of those checks as open.
