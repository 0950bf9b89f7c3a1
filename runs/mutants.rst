Mutant survivors of the top
===========================

The top's draw left three survivors, and we looked at each one against the
pins of ``sre_top`` before writing new checks. The numbers are those of
``mutants/mutants.csv`` from
``signoff run signoff/sre_top.toml --only mutants``::

    survivor 3 (all): rtl/common/sre_reset_sync.sv:25: u_slice0.u_core_reset_sync.test_mode
      stuck at 1 as the condition of 'test_mode ? rst_n : (synced | delayed)', in the logic of
      u_slice0.u_ring_node.u_acknowledge_sync.rst_n
    survivor 27 (all): rtl/common/sre_reset_sync.sv:25: u_slice7.u_ring_reset_sync.delayed
      stuck at 1 in 'synced | delayed', in the logic of u_slice7.u_ring_node.u_acknowledge_sync.rst_n
    survivor 93 (control): rtl/common/sre_sram_256x64.sv:59: u_slice2.u_sid_table.u_sid_way0.req
      stuck at 1 in 'bist_mode ? bist_access : req', in the logic of
      u_slice2.u_sid_table.u_sid_way0.macro_ce

Survivor 3 is named after the shared ``test_mode`` net, but its mux selects
``ring_rst_n`` in the mutated netlist. It is the logic reset of slice 0's
ring node, which then follows the pin and enters reset two cycles before its
port stage. Survivor 27 leaves slice 7's ring node logic out of reset
altogether, with its port stage as before. In both, a node finishes a
request it took within a few ring cycles, and any frame it sends meanwhile
reaches a next node whose port is still closed, because the 50 ns minimum
keeps every port closed for at least five ring cycles. The only difference
seen at the pins is whether a write cut by the ring reset lands. With a ring
reset 3.2 ns after a write to slice 0 was taken, the write landed without
the mutant and not with survivor 3, and the specification leaves that open
(interface specification, Resets). A trial sweep of the ring reset across
every ring cycle of a write to slices 0 and 7 gave the same responses with
survivor 27 as without it.

Survivor 93 holds the chip enable of one SID way high outside lookups and
MBIST. The extra reads go to a read port that nothing samples in those
cycles, so it shows only as power. The bench may not look inside the
design, so no simulation at the pins can see it.

What the bench did lack was any check of the release side of the resets.
Every run now fails when ``hdr_ready`` of any slice, or ``ring_req_ready``,
is high at one of the first three edges after its reset pin rises. To see
the check fail, we forced ``test_mode`` high on the core reset synchronizer
of one slice, and on the ring master's, in a copy of the mutated netlist
outside the repository. Each fault passed the bench before the change and
fails every run at power-up after it::

    BENCH FAIL 89.440 ns: slice 0: hdr_ready high 2 edges after rst_n rose, before the synchronized release
    BENCH FAIL 98.200 ns: ring_req_ready high 2 ring edges after ring_rst_n rose, before the synchronized release

========================= ================ ================
mutants, caught           before           after
========================= ================ ================
top, all                  28 of 30         28 of 30
top, control              19 of 20         19 of 20
slice, all                29 of 30         29 of 30
slice, control            20 of 20         20 of 20
========================= ================ ================

The twelve bench runs of the top took 28.1 s together in the bench check,
and 27.0 s one after another on a loaded machine, with the same simulated
times as before. The slice's survivor 29 (its ring reset's logic stage,
inverted) is of the same kind as 3 and 27. The ring nodes' own ports and the
SRAM enables stay unchecked by simulation, and only sign-off power, from the
workload's activity, reflects an enable that is left on.

The ring node's output valid without its reset
----------------------------------------------

A mutant drawn outside sign-off's draw takes the reset off the ring node's
``ring_out_valid`` register (``sre_ring_node.sv``, the ``ring_out_valid <=
1'b0`` branch left empty). It passed every bench. The node's port closes one
ring cycle before its logic enters reset, so the only frame that can sit in
the output register at that edge is the node's own response, sent in the
last cycle before reset. With the mutant that frame's valid then stays high
for the whole reset, with a zero frame.

No pin of ``sre_top`` shows this in functional mode. Every node and the
ring master share the same synchronizer timing, and a port stage falls
before its logic stage and rises after it, so the next node's port is closed
in every cycle in which the stuck valid reaches it. We read this from
``sre_reset_sync`` and the ring node and did not simulate it at the top.

The slice's pins do show it, so the slice now has a bench of its own,
tests/sre_slice_ring_tb.sv. It holds the core in reset and sweeps a ring
reset of the least length (five ring cycles) across every ring cycle of a
forwarded request, a forwarded response and a refused request, and fails
when ``ring_out_valid`` is high while the ring logic is in reset. It runs as
an extra bench of the slice in sign-off's bench, coverage and mutants checks,
and alone as ``make ring-bench``. The slice's ``[[fault]]`` plants the mutant
and runs that target. From ``signoff run signoff/sre_slice.toml --only
lock,design,bench,coverage,mutants,faults`` at ``2c2d5e4``::

    PASS  faults       1 of 1 items passed, 16 s
    PASS  mutants      2 of 2 items passed, 935 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release

The bench fails the mutant at the refused request whose ring reset falls
one edge before the request is sampled, at every seed tried (1 to 4)::

    BENCH FAIL 6912.200 ns: request refused, ring reset after edge -1: edge 3: ring_out_valid high in the ring logic's reset, 4 edges after ring_rst_n fell

It also catches survivor 28 of the slice's draw (``synced`` inverted in the
ring reset's logic stage), so the draw reads 29 of 30 and 19 of 20 with both
benches, against 28 of 30 and 19 of 20 with the top's bench alone, which is
what counts at ``--release``. The two left are survivor 30 (a table select
bit of the ring read data) and survivor 100 (an enable of the parser's third
beat gate).
