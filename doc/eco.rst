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

Steps
-----

1. The RTL change is kept as a patch in ``eco/``. ``make`` applies it to a
   copy of ``rtl/`` and synthesises that copy with ``flow/synth.tcl`` into
   its own build folder. That netlist is the reference of the change.
2. The changed cones are found by comparing the new netlist with the
   released one register by register. Register names follow the RTL, so
   they match between the two netlists, while gate and net names do not.
   No tool computes the patch, so each changed cone is rewritten by hand in
   the gates of the spare mix and mapped onto spares in the cluster
   nearest its registers. A cone that needs more cells than one cluster
   holds takes the next cluster of the same unit.
3. The ECO script reads the released ``final.odb`` with sign-off's
   parasitics (``read_spef -corner`` for each corner) and starts
   ``global_route -start_incremental``. It first clears ``dont_touch`` on
   each spare that it uses and on that cluster's tie nets, since OpenROAD
   refuses to disconnect a pin of a ``dont_touch`` cell or net (ODB-0370,
   ODB-0372). It then disconnects each used spare from its tie, connects
   it into the logic, disconnects the old drivers that the change
   replaces, and sets ``dont_touch`` again on the spares left unused. Old
   gates stay in place with their outputs open, because removing a cell is
   a base-layer change. The script then routes every signal net again
   from the global route's guides, keeping the clock nets, as the hold ECO
   does. An incremental route of only the changed nets stopped on a pin
   without an access point (DRT-1231) on the read-back layout, even with
   no edit at all, so every signal mask from M1 up can change. No cell is
   placed, moved or resized, fill stays as it is, and hold is mended with
   spare buffers only.
4. The script writes the level's layout outputs as the finish stage does
   (``final.odb``, DEF, netlist, GDS) into the ECO's own build folder, and
   the level is signed off from there.

For example, a new punt condition in the formatter that compares a 2-bit
field of two registers and holds the outcome for a cycle takes an XOR2 for
one bit, the XNOR2 and an inverter for the other, a NOR2 that gives the
match, an AO22 to merge it into the punt reason, and one spare flop. All
of that fits in ``spare_formatter_0``, whose cluster lies beside
the result flops at the spine edge.

Sign-off of the change
----------------------

The change has its own sign-off configuration beside the level's, for
example ``signoff/sre_slice_eco.toml``. It includes the same locked limits
and keeps every target of the release. It points ``[files]`` at the ECO's
build folder, with ``synth`` set to the netlist of the patched RTL, so that
``equiv`` proves the final netlist against the new RTL's synthesis. Its
design file names the patched copy of the sources, so that ``rtl``
compares against them. A ``[frozen]`` table holds the change
to metal:

.. code-block:: toml

   [frozen]
   start = "build/sre_slice/final.odb"
   keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
   reason = "metal-only change on the spare cells of release 1.3"

``start`` is the released database. ``base_layers`` fails on any cell that
is added, removed, moved or swapped for another master, fill included,
which is exactly what a metal-only change must not do. ``clock_tree``
holds the tree's cells, places and sinks, which a change that uses spare
flops leaves as they were. ``ports``, ``pins``, ``pin_order`` and
``outline`` keep the level's view for the level above. ``netlist`` and
``logic`` are left out, since the connections change on purpose. The
optional ``layers`` key names layers whose wires, vias and fill must stay
unchanged too, for a change that may remake only some masks. An
``except`` entry is not needed for the spares, since they are neither
added nor moved. The check gives ``cells_added``, ``cells_removed``,
``cells_resized``, ``cells_moved`` and ``nets_rerouted``. A metal-only
change reads zero in the first four.

The whole ``signoff run`` of the ECO's configuration, timing, DRC and LVS
included, and the project's own checks on the ECO's layout then decide the
change, as for a release.
