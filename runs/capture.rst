Scan capture between the core and ring clocks
=============================================

In the capture cycle of a scan test (``test_mode`` 1, ``scan_en`` 0) the
ring flops run on the core clock through the top's clock muxes, so the
mailbox and synchronizer paths between ``clk`` and ``ring_clk`` become
same-edge paths that no sign-off mode times. ``flow/capture_timing.tcl``
times them with ``constraints/sre_slice_capture.sdc``, in which both clocks
are one 10 ns clock and ``ring_clk`` arrives 200 ps after ``clk`` at the
slice's pins (the most that the top's clock plan leaves between them).

On the placed slice, with ideal clocks, the check fails as the review case
predicted:

=========== ======= ============== ================ ===============
corner      lag     direction      worst setup (ps) worst hold (ps)
=========== ======= ============== ================ ===============
SS          200 ps  core to ring   9977.4           -134.4
FF          200 ps  core to ring   10072.3          -171.3
SS          0 ps    core to ring   9777.4           65.6
FF          0 ps    core to ring   9872.3           28.7
=========== ======= ============== ================ ===============

The worst path is ``response_data[61]`` through one gate to the ring node's
``response_data_q[61]``, 39 ps of data against 210 ps required. The check
was also shown to fail when no crossing path is found (the clocks made
asynchronous), and to pass with no lag. The hold repair of the flow must
load the capture SDC after the clock tree is built, which it does not yet
do, so the item stays open.
