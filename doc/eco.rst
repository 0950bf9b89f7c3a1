Functional ECO
==============

Both levels carry spare cells in their base layers (the plan, Spare cells),
so a small functional change can be built on a released layout by
remaking metal and via masks alone. Every spare sits in the rows with its
inputs on a tie cell and its output open. The gates and ties are
``dont_touch``, so no repair step sizes, buffers or removes them. The spare
flops are scan flops on the core clock tree, stitched into the chains with
their data input tied low, so a register that the change adds is already
clocked, balanced and scanned.

A change is made on the released database of the level that it touches,
never by rebuilding the level. The RTL and the flow scripts of the release
stay as they are, so ``make`` still rebuilds the released layout exactly.
Metal revision 2 (release 1.5, on release 1.4's base layers) is the first
change made this way, and its files serve as the example below.

Steps
-----

1. The RTL change is kept as a patch, ``eco/1.5/rtl.patch``, against the
   files of ``rtl/``. ``make rev2-sources`` applies it to copies of the
   files that it names in ``build/rev2_sources/rtl/``, which stand in for
   them in the change's synthesis and in its design files
   (``designs/sre_slice_rev2.json``, ``sre_top_rev2.json``). ``make
   slice-rev2-synth`` (``top-rev2-synth``) synthesises the level with
   ``flow/synth.tcl`` and the base settings into ``build/sre_slice_rev2/``
   (``build/sre_top_rev2/``). That netlist is the reference of the change.
2. ``make slice-rev2-cones`` compares the new netlist with the released
   layout netlist register by register (``flow/metal_cones.tcl``). Both
   netlists are cut at every register, latch, clock gate, macro and
   hardened block, and Yosys proves each cut point's input (a register's
   next state, a macro's input, an output port) on its whole cone. A
   point that is not proved counts as changed only where SAT finds a case
   in which the two sides differ, and a proof that does not finish fails
   the target. Register names follow the RTL, so they match between the
   two netlists, while gate and net names do not. Scan inputs and enables,
   lockup latches, spares and the chain ends are left out, since scan
   insertion made them. The changed registers must be exactly those
   listed in ``eco/1.5/sre_slice_cones.txt`` (``sre_top_cones.txt``).
3. No tool computes the patch, so each changed cone is rewritten by hand
   in the gates of the spare mix and mapped onto spares in the cluster
   nearest its registers and its inputs. The edits stand in
   ``eco/1.5/sre_slice.tcl`` (``sre_top.tcl``) as ``spare_gate`` lines,
   which give a spare, its output net and the nets that its inputs take,
   and ``move_load`` lines, which move a register's pin to a new net. The
   file's head explains which release nets the cone is built from.
4. ``flow/metal_eco.tcl`` reads the released ``final.odb`` with sign-off's
   parasitics (``read_spef -corner`` for each corner) and makes the edits.
   It clears ``dont_touch`` on each spare that it uses and on that
   cluster's tie nets, since OpenROAD refuses to disconnect a pin of a
   ``dont_touch`` cell or net (ODB-0370, ODB-0372), and sets it again on
   the tie nets. Unused pins of a used spare stay on their ties, and old
   drivers stay in place with their outputs open, because removing a
   cell is a base-layer change. Every net whose pins changed loses its
   wires: the router leaves a net that still has wires as it is and its
   new pins open.
5. ``flow/metal_route.tcl`` routes the changed nets alone, globally and
   then in detail. In a routed database the router takes up and routes
   again any regular net near its work, the clock trunks included,
   whatever ``dont_touch`` says. So this scratch session reads a copy of
   the edited layout's DEF in which every other net's wiring is
   ``FIXED``: the router checks new wires against it with every rule, and
   neither takes it up nor writes it back. A net with a port or with
   wiring above ``METAL_LAYERS`` becomes a special net with its wires and
   the router's patches as special wires, since the router stops on a
   routed net with a port above its top layer. Special wires are not used
   for the rest, because the router keeps no corner spacing to them. The
   changed nets route on the layers that ``METAL_LAYERS`` names (M2 to M4
   at both levels), so the masks above stay as they are.
   ``flow/metal_finish.tcl`` runs the router's checker around the change
   on the finished layout, and each marker on a changed net becomes an
   obstruction, one minimum spacing larger, for another round of the
   route (three rounds at most).
6. ``flow/metal_finish.tcl`` writes each changed net's new wiring from the
   scratch DEF into the edited database, which keeps the release's
   technology values (the via and layer resistances that extraction and
   the views use), spares and pins. The DEF that it writes must equal the
   edited DEF with the route's entries spliced in. It writes
   ``final.odb``, ``final.def`` and ``final.v`` into the revision's build
   folder and then times the layout on its own extraction. The GDS comes
   from the flow's own rule, the slice's LEF and Liberty views from
   ``flow/abstract.tcl``, one corner a session, and the top reads the
   revised slice's views and GDS in all eight instances.
7. ``make slice-rev2-check`` compares the layout netlist with the changed
   synthesis again, and no register may differ. ``make
   slice-rev2-check-negative`` inverts the cone's last spare in a copy
   (``OAI22x1`` to ``OA22x2``) and must see the check fail on
   ``sid_punt[2]``. ``make slice-rev2-layers`` compares the GDS with the
   release's layer by layer (``flow/metal_layers.py``) and fails if a cell
   moved or a base layer changed.

No cell is placed, moved or resized, fill stays as it is, and hold is
mended with spare buffers only.

The slice's change
------------------

In release 1.4 ``sid_punt[2]`` takes ``read_punt[2]`` alone, since
neither reason 9 nor 10 sets bit 2. Revision 2 also sets it when no
earlier punt is pending, neither way hits and either way holds the key,
which is reason 13 in place of 9. The slice's netlist has both misses and
``read_punt == 0`` as nets, but each way's key compare only merged with its
behavior-3 term, so the cone rebuilds the two compares from the release's
compare groups without those terms. It takes 11 of the 18 gates of
``spare_sid_table_0``, which stands 12 um north of the compare gates:

====================== ============ =====================================
spare                  cell         function
====================== ============ =====================================
``nor_0``, ``nor_1``   ``NOR2x1``   way 0 key groups
``nor_2``              ``NOR2x1``   way 1 key group
``and_or_invert_0/1``  ``AOI22x1``  way 1 key groups, bit 11 half compare
``nand_0``,            ``NAND2x1``, way 1 groups joined
``inverter_0``         ``INVx1``
``and_or_0``           ``AO22x1``   either way holds the key
``inverter_1``         ``INVx1``    its inverse
``nand_1``             ``NAND2x1``  no earlier punt and no hit
``or_and_invert_0``    ``OAI22x1``  ``sid_punt[2]``
====================== ============ =====================================

The top's change
----------------

The IDCODE version field goes from 1 to 2, so Capture-DR under IDCODE
loads ``data_shift[28]`` with 0 and ``data_shift[29]`` with 1. Both keep
their release cones and take the IDCODE capture term on top, which six
gates of ``spare_counters_1`` form, 45 um west of the TAP, which has no
cluster of its own.

Sign-off of the change
----------------------

The change has its own sign-off configuration beside the level's,
``signoff/sre_slice_rev2.toml`` and ``signoff/sre_top_rev2.toml``. Each
holds the content of the level's configuration, including the same locked
limits, and keeps every target of the release. It points ``[files]`` at
the revision's build folder, with ``synth`` set to the changed RTL's
netlist, so that ``equiv`` proves the final netlist against the new RTL's
synthesis. Its design file (``designs/sre_slice_rev2.json``) names the
changed sources, so that ``rtl`` compares against them. A ``[frozen]``
table holds the change to metal:

.. code-block:: toml

   [frozen]
   start = "build/sre_slice/final.odb"
   keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
   layers = ["M5", "M6", "V4", "V5"]
   reason = "metal-only change of release 1.4 on the spare cells of spare_sid_table_0"

``start`` is the released database, which ``make`` rebuilds from
``rtl/``. ``base_layers`` fails on any cell that is added, removed, moved
or swapped for another master, fill included, which is exactly what a
metal-only change must not do. ``clock_tree`` holds the tree's cells,
places and sinks, which a change that uses spare flops leaves as they
were. ``ports``, ``pins``, ``pin_order`` and ``outline`` keep the level's
view for the level above. ``netlist`` and ``logic`` are left out, since
the connections change on purpose. ``layers`` names the masks above
``METAL_LAYERS``, whose wires, vias and fill must stay unchanged. An
``except`` entry is not needed for the spares, since they are neither
added nor moved. The check gives ``cells_added``, ``cells_removed``,
``cells_resized``, ``cells_moved`` and ``nets_rerouted``. A metal-only
change reads zero in the first four.

The whole ``signoff run`` of the change's configuration, timing, DRC and
LVS included, and the project's own checks on the revision's layout then
decide the change, as for a release.
