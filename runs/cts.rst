First clock tree of the slice
=============================

``make slice-cts`` builds the slice's ``clk`` and ``ring_clk`` trees on the
placed database, sources the SDC again with ``::clock_tree_built`` set, and
repairs setup and hold at SS and FF (``flow/cts.tcl``). The tree uses LVT
BUFx4 to BUFx12 with clock wires estimated on M5, and no dummy loads.

The tree builder first put the six SRAM clock gates on a macro tree of
their own, and an ICGx1 driving a 25 fF SRAM clock pin over a long wire gave
a 390 ps slew and clocked the SRAMs about 165 ps after the flops. The script
now takes the gates off ``clk`` before the tree, hangs each two levels above
the flops, moves it beside its SRAM and drives the SRAM pin through one LVT
buffer. The SRAMs then sit 23 ps after the flops' mean at SS.

================================ ============ ============
figure (placement parasitics)    SS           FF
================================ ============ ============
setup WNS / TNS                  -1.6 / -1.6  +102.1 / 0
worst hold                       +17.8        +2.9
clk insertion at flops (skew)    218 (38.6)   131 (30.0)
ring_clk insertion (skew)        115 (10.2)   67 (8.7)
================================ ============ ============

Times are in ps. Hold repair added 342 buffers, 0.93% of the cell area, and
SLVT is 15.5% of the cells. The one setup miss is ``hdr_data[122]`` into the
parser's capture flop, in the header's 202 ps window, after hold buffers on
the header inputs pushed those paths to -26.5 ps and a sizing pass brought
them back.

The scan capture check on this database still fails: core to ring hold is
-124.7 ps at FF with ``ring_clk`` 200 ps late at the pins, and ring to core
hold -40 ps with no lag, because the ring tree is about 100 ps shorter than
the core tree. The flow's hold repair does not load the capture SDC yet.
Slew against the sign-off's 60 ps clock limit and the electrical report
were not checked. This stage is not part of CI.
