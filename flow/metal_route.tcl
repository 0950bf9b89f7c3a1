# Route of a metal ECO's changed nets, with every other wire held where it is
# The router takes up and routes again any regular net near its work, the clock trunks included, whatever the
# wire type or dont_touch says, and on the ECO of release 1.4's slice that remade M4 to M6 far from the change.
# In this scratch session every other net becomes special with its shapes as special wires, which the router
# only avoids. It reads the DEF, since the same edit on the database stops the session. Only the changed nets'
# wiring is taken from here (flow/metal_finish.tcl).
source $::env(FLOW_DIR)/libraries.tcl

set out $::env(OUT_DIR)
foreach lef $lef_files {
  read_lef $lef
}
read_def $out/metal_eco.def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set handle [open $out/changed_nets.txt]
set changed [split [string trim [read $handle]] \n]
close $handle

# The router's patches of each net (RECT in the DEF), which the wire's path shapes leave out
set patches [dict create]
set handle [open $out/metal_eco.def]
set in_nets 0
while {[gets $handle line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets && [regexp {^\s+- (\S+)} $line -> net_name]} {
  } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
      $line -> layer x y x1 y1 x2 y2]} {
    dict lappend patches $net_name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
close $handle

# Held nets
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          lassign [$box getViaXY] x y
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
      }
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Metal route: $held nets held with $shapes shapes, [llength $changed] nets to route"

# The router does not hold a new wire to the corner spacing of a special one, and the check on the whole layout
# (flow/metal_finish.tcl) finds such corners. Each of its markers on a changed net becomes an obstruction, one
# minimum spacing larger, for the next round.
set dbu [$block getDbUnitsPerMicron]
set obstructions 0
if {[file exists $out/metal_markers.txt]} {
  set handle [open $out/metal_markers.txt]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    set margin [$layer getSpacing]
    odb::dbObstruction_create $block $layer \
      [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
      [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]
    incr obstructions
  }
  close $handle
}
puts "Metal route: $obstructions obstructions at earlier rounds' markers"

# The changed nets, on the layers that the change may remake (METAL_LAYERS, M2-M4 for example)
set layers $::env(METAL_LAYERS)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers 0.25
global_route -verbose
detailed_route -droute_end_iter 20 -output_drc $out/metal_route_drc.rpt -verbose 1

set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "metal route: [llength $unrouted] changed nets left without wires: $unrouted"
}
write_def $out/metal_route.def
