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

The top's models against the top as signed
==========================================

The top's Liberty models are written by ``write_timing_model``, which sets
the constraints' derates aside, and ``make check-views`` times the model and
the routed top alike with no derate or uncertainty. That check therefore
shows that the models match the routed top without OCV. It says nothing of
the top as signed, which ``constraints/sre_top.sdc`` derates by 0.95 early
and 1.05 late.

``make views-ocv-gap`` measures the difference. It times the routed top a
third time with the ``set_timing_derate`` commands read from
``constraints/sre_top.sdc`` (``routed_derated_<corner>.txt``), every other
condition as in the view check, and compares the model's figures with it
port by port in the view check's port groups. As the constraints set it,
the derate covers cell and net delays on clock and data paths, the slices'
model arcs included, and no timing check. The slices' own setup and hold arcs carry no
OCV in either session (finding V1 of the design review). Clock uncertainty
is left out of both sides, because a chip's STA puts its own clock's
uncertainty on each check that the model's arcs meet, as sign-off did at
the top's ports. Put on the routed side alone, it would make every setup
figure 25 ps kinder and every hold figure 8 ps kinder still.

A group's kindness is how much less setup or hold the model asks than the
derated top, or how much earlier (setup) or later (hold) it says an output
leaves. The target prints each group's worst port at each corner and exits
0 once every group is measured. It fails on a missing input, an unparsed
or cut line, a figure missing on any side, a derated report without
derates, or derates that moved no figure.

Run
---

The layouts are release 1.4's levels rebuilt from a checkout of
``acf5ab7`` and copied under ``build/r17``. Their netlists
match ``eco/1.5/base.sha256`` byte for byte, but their ``final.odb`` and
``final.gds`` do not (slice ``final.odb`` ``cef2507c``, top ``final.odb``
``876623f2``). The views and the three sides' reports were made at
``8a6913a`` on 4 threads, and the comparison at ``34ae16a``, which changed
``flow/views_gap.tcl`` alone. The copies are named by the build folder's
absolute path, because a folder given as ``build/...`` matches the flow's
own stage rules (``build/%/final.odb``), which would rebuild it::

  make views-ocv-gap VIEWS_SLICE=/var/cache/anhydrite-h-ocv/build/r17/sre_slice \
    VIEWS_TOP=/var/cache/anhydrite-h-ocv/build/r17/sre_top \
    VIEWS_OUT=build/r17/handoff VIEWS_WORK=build/r17/views VIEWS_THREADS=4

::

  views_ocv_gap ff: worst kindness 36.01 ps in setup (clock_to_output_max clk scan_out scan_out[15]),
    32.58 ps in hold (clock_to_output_min clk scan_out scan_out[15]), 24 port groups
  views_ocv_gap: measured at ss, tt, ff; the top's models read up to 54.88 ps kinder in setup
    (ss, setup clk scan scan_en) and 47.68 ps kinder in hold (ss, clock_to_output_min clk scan_out
    scan_out[15]) than the routed top with its sign-off derates

Worst kindness over all 24 port groups, in ps:

====== ============ =========================== =========== ===============================
corner setup        group and port              hold        group and port
====== ============ =========================== =========== ===============================
SS     54.88        ``scan`` input ``scan_en``  47.68       ``scan_out[15]``, earliest out
TT     42.75        ``scan`` input ``scan_en``  37.88       ``scan_out[15]``, earliest out
FF     36.01        ``scan_out[15]``, latest    32.58       ``scan_out[15]``, earliest out
====== ============ =========================== =========== ===============================

At FF ``scan_en`` reads 36.01 ps in setup as well. The functional ports on
``clk`` read less, and at every corner the worst header port is
``hdr7_data[168]``:

=============================== ============= ============= =============
group (setup / hold), ps        SS            TT            FF
=============================== ============= ============= =============
``hdr`` inputs                  16.22 / 16.15 12.59 / 12.93 10.59 / 10.96
``hdr_ready``                   32.21 / 31.10 24.43 / 23.46 20.21 / 19.35
``res`` outputs                 35.06 / 33.17 26.09 / 24.89 20.99 / 20.12
``ring_req`` inputs             47.66 / 33.77 34.63 / 24.59 27.29 / 19.92
=============================== ============= ============= =============

Metal revision 2 (release 1.5), built on these levels in the same folder
and copied the same way (top ``final.odb`` ``448db996``), gives the same
worst figures at every corner and the same figures in every group on
``clk``. Only the TAP's groups moved by more than 0.01 ps, by at most 0.22 ps
(``jtag_tms`` setup at SS, 29.08 against 28.86 ps). The revision's
negative runs and view check gave the same results as the base's.

The model and the routed top without OCV agree within 0.12 ps at SS,
0.09 ps at TT and 0.05 ps at FF on these layouts (``make check-views``), so
the kindness is the OCV alone. The outputs read 5% of their
clock-to-output delay kind. The header inputs read only the top's own
share, because the slice's hold arc is not derated. Their 10.96 ps of hold
at FF comes from the top's clock path to the slice pin and the input path,
against about 15 ps for 5% of the whole 292 ps register insertion. The slice view's own missing derate
(8.7 to 9.7 ps of header hold at FF on release 1.4, runs/flat_timing.rst)
comes on top of it. The sum of about 20 ps is arithmetic, not a
measurement.

The first run failed at SS with ``the model side has no figure for
insertion_early jtag_tck rise-fall``. sta gives the routed top inverted
``jtag_tck`` latencies that the model has no arc for, and
``flow/views_compare.tcl`` already passes over them. Clock insertion is no
check, so the measurement now reads those lines and compares only the
ports. The figures above are from the run after that fix.

``make views-ocv-gap-negative`` failed each damaged input as it should: the
derated report cut in the middle of a line (``does not end in a whole
line``), cut after a whole line (``the derated side has no figure for setup
clk hdr hdr6_data[218]``), the report without derates given as the derated
one (``carries no derate``), and a missing model side (``cannot read``).
``make views-ocv-gap`` with the derated SS report cut at 120,000 bytes
exited 2 with ``routed_derated_ss.txt does not end in a whole line``.

The target times the model's side with no derate, as ``check-views``
does. A chip's STA with a 5% derate of its own also derates the model's
clock-to-output arcs, but not its setup and hold arcs, since a global
``set_timing_derate`` leaves timing checks alone. A trial by hand at SS and
FF, with a copy of ``flow/views_check.tcl`` that applied the same derates
to the model's side, showed this. Every output group then agreed with the
derated top within 0.06 ps, and every input group read exactly as kind as
above (SS: ``scan_en`` 54.88 ps in setup, ``scan_in[6]`` 37.88 ps in hold,
the header inputs 16.22 and 16.15 ps). So the input figures stand whatever
the chip derates, and the output figures stand where it derates nothing.
