The top model's scan_out[8]
===========================

On the layout of 567afd4 the view check (``make check-views``) found the
top's hand-off model giving ``scan_out[8]`` a clock-to-output 3.1 to 4.6 ps
from the routed top at SS, TT and FF, against a limit of 2 ps. Every other
port group lay within 1.7 ps, and ``scan_out[9]`` from the same slice's
other chain within 0.2 ps.

Cause
-----

The path runs from ``u_slice4/scan_out[0]`` through ``scan_out_gate_8``
(an AND2) and the port buffer ``output3042`` (``BUFx2``) to the pin, with no
lockup latch on it. Timed stage by stage on the falling edge of ``clk``
(``report_checks -fields {slew cap input_pins}``), the model's extraction
session and the routed top agree at every pin up to the port buffer's
input. They first differ at the buffer's output:

=================================== ======================== ========================
pin, SS                             routed, 4 fF             model's session, no load
=================================== ======================== ========================
``u_slice4/scan_out[0]``            1031.21                  1031.21
``output3042/A``                    1078.79                  1078.79
``output3042/Y``                    cap 15.79, slew 83.92    cap 11.79, slew 63.86
pin ``scan_out[8]``                 1151.60, slew 115.45     1140.51, slew 84.04
=================================== ======================== ========================

The buffer stood at (74.79, 132.84) um, 76 um from its pin, with 11.79 fF
of wire behind it. The other 15 ``scan_out`` buffers stand within about
3 um of their pins, and on ``scan_out[9]`` the long wire lies ahead of a
repair buffer at the pin. ``write_timing_model`` writes the port's wire as
a lumped pin capacitance and moves each table along the load axis by the
buffer's delay into that lump, so the wire's resistance between the buffer
and the pin is left out. From 0 to 4 fF the routed top adds 11.09 ps at SS,
and the model added 7.78 ps, 3.31 ps short, which is the check's -3.31 ps.
At FF the shortfall was 4.57 ps. ``res3_tag[0]`` (-1.71 ps) and
``ring_req_ready`` (-1.49 ps, its buffer 72 um from the pin) showed the same
effect on a smaller scale.

Fix
---

Both sides had it: the view generator, and the placement that left a long
wire behind a port's last cell.

* ``flow/top_abstract.tcl`` measures each output's earliest and latest
  arrival from every clock edge, and its slew at the pin, at 0, 2.88, 5.76,
  11.52, 23.04, 46.08 and 92.16 fF beyond the pin, reading the SPEF again
  after each load (a load changed later in a session was timed wrongly
  until then). Each output table's load axis becomes the pin's own
  capacitance plus those loads. The script fails if a clock-to-output
  table differs from ``write_timing_model``'s at the bare pin by more than
  0.5 ps. A copy with the falling-edge time off by 1 ps failed as it
  should.
* ``flow/place.tcl`` moves every output port buffer that the timing-driven
  placement left more than 10 um from its pin onto the pin, before repair,
  which then buffers the net ahead of it. On a scratch placement of the
  567afd4 slice 21 buffers moved, and placed slack stayed +0.10 ns.

Run on the 1.2 layouts with the new generator (``make check-views`` with
``VIEWS_SLICE`` and ``VIEWS_TOP`` pointed at copies, 2 threads), model less
routed, in ps:

====== =========== =========== =========== ===========
corner max, before max, after  min, before min, after
====== =========== =========== =========== ===========
SS     -3.31       -0.10       -3.13       -0.16
TT     -4.13       -0.01       -3.61       0.00
FF     -4.57       0.00        -4.34       -0.01
====== =========== =========== =========== ===========

Every port group then lay within 0.16 ps, ``check_views ss/tt/ff: pass,
within 2.0 ps``, and ``make check-views-negative`` still failed each damaged
input (``hdr3_data[7]`` at -20.00 ps, ``res5_valid`` at 19.98 ps, and the
missing model and missing min library). The regenerated slice libraries
were byte-identical to 1.2's. Each top model session now takes 66 to 83 s.

The slice's own model (``flow/abstract.tcl``) has the same weakness and was
not changed. On the 1.2 slice its step from 0 to 4 fF is up to 1.20 ps short
on ``ring_out_data[70]``. The view check cannot see this, since both of its
sides use the slice's model, and the port buffer move now shortens those
wires.
