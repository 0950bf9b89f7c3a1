Metal revision 2
================

The change of metal revision 2, which is built on release 1.4's base
layers. ``rtl/`` holds release 1.4's function, from which the base layers
are rebuilt. ``rtl.patch`` holds the RTL change against it, and ``make
rev2-sources`` applies it to copies in ``build/rev2_sources/rtl/``, which
replace the files of the same name in the synthesis and benches of the
change.

==================================  =========================================
file the patch changes              change
==================================  =========================================
``rtl/slice/sre_sid_table.sv``      a key held only with behavior 3 punts
                                    ``sidoff`` (13) in place of ``sidmiss``
``rtl/top/sre_tap.sv``              IDCODE version field 2 (0x25E0E001)
``handoff/sre_top.bsdl``            the same IDCODE (``handoff.patch``)
==================================  =========================================

The change is made on release 1.4's routed levels as Functional ECO describes.
The registers that the comparison must find changed, and the edits on the
spare cells, stand beside the sources:

============================== ===========================================
file                           contents
============================== ===========================================
``sre_slice_cones.txt``        ``sid_punt[2].D``
``sre_top_cones.txt``          ``u_tap.data_shift[28].D`` and ``[29].D``
``sre_slice.tcl``              the sidoff cone on ``spare_sid_table_0``
``sre_top.tcl``                the IDCODE capture on ``spare_counters_1``
============================== ===========================================
