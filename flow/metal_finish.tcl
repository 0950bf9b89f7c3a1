# Layout outputs of a metal ECO: the changed nets' new wiring put into the edited layout
source $::env(FLOW_DIR)/libraries.tcl

set out $::env(OUT_DIR)
set handle [open $out/changed_nets.txt]
set changed [split [string trim [read $handle]] \n]
close $handle

# Sections of a DEF: each via and net as its own text
proc def_items {file section} {
  set items [dict create]
  set handle [open $file]
  set inside 0
  set name ""
  while {[gets $handle line] >= 0} {
    if {[string match "$section *" $line]} {
      set inside 1
    } elseif {[string match "END $section*" $line]} {
      break
    } elseif {$inside} {
      if {[regexp {^\s+- (\S+)} $line -> name]} {
        dict set items $name ""
      }
      if {$name ne ""} {
        dict append items $name "$line\n"
      }
    }
  }
  close $handle
  return $items
}
set routed_nets [def_items $out/metal_route.def NETS]
set routed_vias [def_items $out/metal_route.def VIAS]
set edited_vias [def_items $out/metal_eco.def VIAS]
# The edited DEF with each changed net's entry from the route. The database is written from the edited one
# below, and its DEF must come out the same as this one.
dict for {name text} $routed_vias {
  if {![dict exists $edited_vias $name]} {
    error "metal finish: the route made a via of its own ($name), which the edited layout lacks"
  }
}
set source [open $out/metal_eco.def]
set target [open $out/metal_spliced.def w]
set section ""
set skip 0
set spliced 0
while {[gets $source line] >= 0} {
  if {[regexp {^(VIAS|NETS) \d+ ;} $line -> section]} {
    puts $target $line
    continue
  }
  if {[string match "END *" $line]} {
    set section ""
  }
  if {$section eq "NETS" && [regexp {^\s+- (\S+)} $line -> name]} {
    set skip [expr {[lsearch -exact $changed $name] >= 0}]
    if {$skip} {
      if {![dict exists $routed_nets $name]} {
        error "metal finish: the route has no net $name"
      }
      puts -nonewline $target [dict get $routed_nets $name]
      incr spliced
    }
  }
  if {!$skip || $section ne "NETS"} {
    puts $target $line
  }
}
close $source
close $target
if {$spliced != [llength $changed]} {
  error "metal finish: $spliced of [llength $changed] changed nets spliced"
}

# The edited database, which keeps the release's technology values (layer and via resistance), spares and pins,
# takes each changed net's wiring from its DEF entry.
read_db $out/metal_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc def_wire {net text} {
  global block tech
  if {![regexp {\+ ROUTED (.*?);\s*$} $text -> routing]} {
    return 0
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $routing]]
  set x 0
  set y 0
  set shapes 0
  for {set i 0} {$i < [llength $tokens]} {incr i} {
    set token [lindex $tokens $i]
    if {$token eq "NEW" || $i == 0} {
      if {$token eq "NEW"} {
        incr i
      }
      set layer [$tech findLayer [lindex $tokens $i]]
      if {$layer eq "NULL"} {
        error "metal finish: [$net getName] has no layer [lindex $tokens $i]"
      }
      $encoder newPath $layer ROUTED
    } elseif {$token eq "("} {
      set end [lsearch -start $i -exact $tokens ")"]
      set values [lrange $tokens [expr {$i + 1}] [expr {$end - 1}]]
      lassign $values new_x new_y extension
      if {$new_x ne "*"} {
        set x $new_x
      }
      if {$new_y ne "*"} {
        set y $new_y
      }
      if {[llength $values] == 3} {
        $encoder addPoint $x $y $extension
      } else {
        $encoder addPoint $x $y
      }
      set i $end
    } elseif {$token eq "RECT"} {
      $encoder addRect {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
      incr i 6
    } else {
      set via [$tech findVia $token]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia $token]
        if {$via eq "NULL"} {
          error "metal finish: [$net getName] uses an unknown via $token"
        }
        $encoder addVia $via
      }
    }
    incr shapes
  }
  $encoder end
  return $shapes
}
set wired 0
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    error "metal finish: $name still has wires"
  }
  if {[def_wire $net [dict get $routed_nets $name]] > 0} {
    incr wired
  }
}
puts "Metal finish: $wired of $spliced changed nets wired from the route"
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/final.v
check_antennas -report_file $out/metal_antennas.rpt

# The router's checker over the changed nets and a margin around them. Its markers on a changed net go to
# metal_markers.txt for the next round of flow/metal_route.tcl; the others are left to sign-off.
set bounds {}
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set x1 [tcl::mathfunc::min {*}[lmap box $bounds {lindex $box 0}]]
set y1 [tcl::mathfunc::min {*}[lmap box $bounds {lindex $box 1}]]
set x2 [tcl::mathfunc::max {*}[lmap box $bounds {lindex $box 2}]]
set y2 [tcl::mathfunc::max {*}[lmap box $bounds {lindex $box 3}]]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
  -output_file $out/metal_drc.rpt -marker_name metal
set handle [open $out/metal_drc.rpt]
set text [read $handle]
close $handle
set markers [open $out/metal_markers.txt a]
set count 0
foreach {- type sources x1 y1 x2 y2 layer} [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
  set on_changed 0
  # The sources are split as plain words, since a list read would drop the escapes of bus bit names.
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regsub {^net:} $source {} name] && [lsearch -exact $changed $name] >= 0} {
      set on_changed 1
    }
  }
  if {$on_changed} {
    puts $markers "$layer $x1 $y1 $x2 $y2 {$type} {$sources}"
    puts "Metal finish: marker $type on $layer at $x1 $y1, $sources"
    incr count
  }
}
close $markers
puts "Metal finish: $count DRC markers on changed nets"
if {[catch {exec cmp -s $out/final.def $out/metal_spliced.def}]} {
  error "metal finish: final.def differs from the route's wiring spliced into metal_eco.def (metal_spliced.def)"
}
puts "Metal finish: final.def equals the edited DEF with the route's wiring"

# Timing on the layout's own extraction
# Extraction drops the router's patches from the database in memory, so it runs after the outputs are written.
# Its parasitics reach the timer only once written and read back, and they go in ahead of the constraints, as in
# the flow's timing stages.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The search's paths are freed by the next timing query, so each slack is read at once.
set fast [lindex $corners end]
set slow [lindex $corners 0]
set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $slow -sort_by_slack] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $fast -sort_by_slack] 0] slack]
puts [format "Metal finish: worst setup at %s %.1f ps, worst hold at %s %.1f ps" $slow $setup $fast $hold]
set report $out/metal_timing.rpt
close [open $report w]
foreach endpoint $::env(ECO_ENDPOINTS) {
  set setup [get_property [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max -scenes $slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes $fast] 0] slack]
  puts [format "Metal finish: %s setup at %s %.1f ps, hold at %s %.1f ps" $endpoint $slow $setup $fast $hold]
  report_checks -to [get_pins $endpoint] -path_delay max -scenes $slow -fields {slew cap} -digits 1 >> $report
  report_checks -to [get_pins $endpoint] -path_delay min -scenes $fast -digits 1 >> $report
}
