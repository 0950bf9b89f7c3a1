# Route of a metal ECO's changed nets, with every other wire held where it is
# The router takes up and routes again any regular net near its work, the clock trunks included, whatever
# dont_touch says, and on the ECO of release 1.4's slice that remade M4 to M6 far from the change. It keeps a net
# whose wire paths are FIXED, though, and checks new wires against it as against any other regular net. In this
# scratch session the nets with a port or with wiring above the change's layers become special, with their shapes
# as special wires, which the router only avoids. A routed net with a port above the router's top layer stops it
# (DRT-0415). Every other net keeps its wires, read as FIXED paths from a copy of the DEF. Special wires do not
# serve for those, because the router checks no corner spacing against them and reports end-of-line markers
# between them and regular wires that the layout check does not. The session reads the DEF, since the same edits
# on the database stop it. Only the changed nets' wiring is taken from here (flow/metal_finish.tcl).
source $::env(FLOW_DIR)/libraries.tcl

set out $::env(OUT_DIR)
set handle [open $out/changed_nets.txt]
set changed [split [string trim [read $handle]] \n]
close $handle
set changing [dict create]
foreach name $changed {
  dict set changing $name 1
}

# Nets to hold as special wires, and the copy of the DEF with every other held net's wiring FIXED
# A path on a layer above the change's top one, or a via up from it, is wiring above the change's layers.
set top [regsub -all {\D} [lindex [split $::env(METAL_LAYERS) -] end] {}]
set upper_layers {}
for {set level [expr {$top + 1}]} {$level <= 9} {incr level} {
  lappend upper_layers M$level
}
set upper_wiring "\\m([join $upper_layers |])\\M|\\mVIA${top}\\d"
proc hold_entry {target name text} {
  global changing special upper_wiring fixed
  if {$name ne "" && ![dict exists $changing $name]} {
    if {[string match "*( PIN *" $text] || [regexp $upper_wiring $text]} {
      dict set special $name 1
    } elseif {[regsub {\+ ROUTED } $text {+ FIXED } text]} {
      incr fixed
    }
  }
  puts -nonewline $target $text
}
set special [dict create]
set fixed 0
set source [open $out/metal_eco.def]
set target [open $out/metal_route_held.def w]
set in_nets 0
set name ""
set text ""
while {[gets $source line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {$in_nets && ([string match "END NETS*" $line] || [regexp {^\s+- (\S+)} $line -> next])} {
    hold_entry $target $name $text
    set text ""
    if {[string match "END NETS*" $line]} {
      set in_nets 0
      set name ""
    } else {
      set name $next
    }
  }
  if {$in_nets && $name ne ""} {
    append text "$line\n"
  } else {
    puts $target $line
  }
}
close $source
close $target

foreach lef $lef_files {
  read_lef $lef
}
read_def $out/metal_route_held.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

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

# Special nets
# A net without wires that the change does not name becomes special too, so that the router adds none.
set held 0
set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || [dict exists $changing [$net getName]]
      || ($wire ne "NULL" && ![dict exists $special [$net getName]])} {
    continue
  }
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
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
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
      }
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Metal route: $held nets held as special wires with $shapes shapes, $fixed with FIXED wiring,\
  [llength $changed] nets to route"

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
