Top from synthesis to GDS
=========================

The top was built with ``make top-gds`` on the routed slice's views (LEF
abstract and Liberty at SS, TT and FF, each written in a session of its own
from the functional SDC without ``set_driving_cell`` and with the test pins
free). The run is commit bec58e0's scripts with the slice of the same
commit.

Scan chains
-----------

``flow/stitch.tcl`` split the top's 3,637 scan flops into 16 shares of 227
or 228, four columns by x and a north and south half in each, and stitched
each share from its ``scan_in`` pin on the west edge through a lockup
latch into the nearest slice's chain. The chains hold 2,396 or 2,397 flops,
0.04% apart by ``checks/chain_lengths.tcl`` on the final netlists, with 18
lockup latches at the top. The first stitch stopped at the ring master's
test clock mux (an ``AO21``), so registers behind a mux now form a domain
of their own.

A first top, built stage by stage outside make on the slice's first views,
showed two faults of the scan hand-off:

* Chains that began with the ring master's flops put ``scan_in`` (timed on
  ``clk``) straight into the ``ring_clk`` domain. At the top the core flops
  now lead each chain.
* The capture hold repair put 1,658 buffers on scan inputs, which capture
  never loads, and they broke functional setup on the same hops by 264 ps
  at global route. ``flow/top_capture_repair.tcl`` leaves the scan inputs
  out of that repair.

Clock tree
----------

The tree builder read each slice's clock insertion from its Liberty view
(``max_clock_tree_path``) and drove the slices' ``clk`` pins early:

============================== ============== ============
figure (placement parasitics)  SS (ps)        FF (ps)
============================== ============== ============
top clk registers, mean (skew) 446.0 (138.3)   294.9 (82.7)
slice clk pins, mean           313.5          217.9
ring master registers, mean    553.5          354.0
============================== ============== ============

The slice's own registers sit 190 ps (SS) and 116 ps (FF) behind its pin by
its sign-off run, so its registers and the top's meet within about 60 ps at
SS and 40 ps at FF. The top's skew of 138 ps at SS is over the window that
sign-off allows registers on port paths, and it is the first thing to look
at in the top's sign-off.

Routing
-------

Global routing used 8.9% of the resources with no overflow. After repair,
setup was +0.1 ps at SS, and hold -14.0 ps at FF on header inputs of slices
3 and 7 (the east column), where a hold buffer would break setup. Detailed
routing took 44 minutes on 8 threads, with 8,550 markers after the first
pass, 767 after the second, 418 after the third and none from the seventh.
Hold repair added 312 buffers on the tree, 1,536 in the capture repair and
53 at global route: 1,901 in all, 5.78% of the cell area. SLVT is 7.74% of
the cells.

Second layout
-------------

The second top was built by ``make signoff`` from an empty build folder on
the third slice (commit 72e372d, 14 threads), beside the slice's sign-off:

============================== ============ ============
figure                         SS           FF
============================== ============ ============
clk register insertion, mean   478.6 ps     314.2 ps
clk register skew              96.2 ps      56.0 ps
ring_clk register insertion    554.1 ps     353.5 ps
============================== ============ ============

``flow/top_tree_edits.tcl`` moved the ring master's test clock mux to the
earliest net of the core tree, so the capture repair started at -222.6 ps
(from -232) and ended at +5.1 ps. The tree stage added 204 hold buffers
(0.65% of the cell area) and left 6.78% of the cells in SLVT. Global route
ended at -7.1 ps of setup at SS (TNS -628 ps) on header data into
``u_slice0`` and ``u_slice4``, and -5.3 ps of hold at FF. Detailed routing
took 17 minutes (1,020 s) on 14 threads: 238 markers at 40% of the first
pass, 4 at its end, none after the third. The ECO's swaps then gave +2.1 ps
of setup at SS and -1.5 ps of hold at FF on its own extraction; sign-off
read +2.1 ps and +0.4 ps (runs/signoff.rst).

Third layout
------------

The third top was built by the same ``make signoff`` on the clean clone as
the fourth slice, on 14 threads: through capture repair on commit 93dbeb4,
from global route on commit 8cd30bb. Its power grid is the M8 and M9 mesh
(``flow/top_pdn.tcl``), and every ``repair_design`` bounds fanout at 32.

============================== ============ ============
figure                         SS           FF
============================== ============ ============
clk register insertion, mean   475.2 ps     312.4 ps
clk register skew              89.5 ps      48.3 ps
ring_clk register insertion    531.5 ps     339.4 ps
============================== ============ ============

The stitch made 16 chains of 2,396 or 2,397 flops with 19 lockup latches;
capture repair went from -179.3 ps to +5.3 ps. After the common global
route stage, the east slices' header inputs (``hdr3_*`` and ``hdr7_*``,
which enter at the top's ports and pass one input buffer) missed hold by up
to 17.8 ps at FF. Each had about +94 ps of setup at SS, but the smallest HB
delay cell adds about 2.5 times as much delay at SS as at FF, so the
repair refused it; with ``-allow_setup_violations`` it took one of these
paths to -17.8 ps of setup. A second hold repair with the delay cells
barred (``flow/top_global_route.tcl``) put 219 plain buffers in and left
+5.0 ps of hold at FF, with +31 to +38 ps of setup at SS on those paths.
Global route then read -1.1 ps of setup at SS (TNS -36.6 ps, header data
into ``u_slice0``). Detailed routing took 28 minutes (1,707 s) on 14
threads beside the slice's sign-off: 7,983 markers after the first pass,
837 after the second, 7, then none. The ECO made 8 swaps and read +2.3 ps
of setup at SS and -5.0 ps of hold at FF on its extraction; sign-off read
+1.0 and -5.0 ps. The hold misses are direct QN to SI scan hops between
``mbist_status`` registers on leaves 40 ps apart, with no cell between
them to swap.
