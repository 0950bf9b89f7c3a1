Metal revision 2
================

The changed sources of metal revision 2, which is built on release 1.4's
base layers. ``rtl/`` holds release 1.4's function, from which the base
layers are rebuilt, and the files here replace theirs of the same name in
the synthesis and benches of the change.

==================================  =========================================
file                                change
==================================  =========================================
``rtl/slice/sre_sid_table.sv``      a key held only with behavior 3 punts
                                    ``sidoff`` (13) in place of ``sidmiss``
``rtl/top/sre_tap.sv``              IDCODE version field 2 (0x25E0E001)
==================================  =========================================
