Metal revision 2.1
==================

The change of release 1.5.1, made on metal revision 2's slice (release
1.5). At the edge at which a slice's logic enters reset, its result word and
ring frame registers loaded the result or response that was about to leave,
with their valid already low, so for one cycle the slice's pins broke the
interface specification's rules that ``res_data``, ``res_tag`` and
``ring_out_data`` are zero while their valid is low. The data registers now
load only on the term that also clears the valid register. The top's netlist
is unchanged, and the IDCODE stays revision 2's.

==================================  =========================================
file the patch changes              change
==================================  =========================================
``rtl/slice/sre_result_format.sv``  ``res_data`` and ``res_tag`` load on
                                    ``rst_n & in_valid``, as ``res_valid``
``rtl/slice/sre_ring_node.sv``      ``ring_out_data`` loads a frame only while
                                    the ring logic's reset is high
``rtl/slice/sre_slice.sv``          assertions of both rules at the slice's
                                    outputs, armed once reset is seen
==================================  =========================================

``make rev2_1-sources`` applies revision 2's patches and then ``rtl.patch``
to copies in ``build/rev2_1_sources/``.

In revision 2's netlist each select of these registers reaches them through a
buffer tree from one root: the valid register's inverted output for the result
word, and the forwarded-frame and response-pending selects for the ring frame.
A gated copy of each root, made on the spare cells of ``spare_formatter_0``,
takes over the tree, and the few loads of the tree that lie outside the output
registers' cones go back to the ungated root. The result's gated select
``valid & run`` already exists as the input of ``res_valid``'s register, so it
takes one spare inverter.

============================== ===========================================
file                           contents
============================== ===========================================
``sre_slice_cones.txt``        the registers whose next state changes
``sre_slice.tcl``              the edits on revision 2's slice
``sre_slice_negative.sed``     puts the result tree back on its ungated
                               root, for the negative test of the cone
                               comparison
``unmended.patch``             the mend taken out of the sources, as a
                               fault that sign-off's bench must catch
============================== ===========================================

These files run at the release line's commit aadddad (``make release-1.5.1``),
whose flow builds and signs release 1.5.1 (runs/metal_rev2_1.rst). Here they
are records, outside the build and CI.
