# Layout outputs of a metal ECO: the changed nets' new wiring spliced into the edited layout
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

# The edited DEF with each changed net's entry from the route, and the route's new vias
set added_vias [dict create]
dict for {name text} $routed_vias {
  if {![dict exists $edited_vias $name]} {
    dict set added_vias $name $text
  }
}
set source [open $out/metal_eco.def]
set target [open $out/final.def w]
set section ""
set skip 0
set spliced 0
while {[gets $source line] >= 0} {
  if {[regexp {^(VIAS|NETS) (\d+) ;} $line -> section count]} {
    if {$section eq "VIAS"} {
      set line "VIAS [expr {$count + [dict size $added_vias]}] ;"
    }
    puts $target $line
    continue
  }
  if {$section eq "VIAS" && [string match "END VIAS*" $line]} {
    dict for {name text} $added_vias {
      puts -nonewline $target $text
    }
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
puts "Metal finish: $spliced nets and [dict size $added_vias] vias from the route"

foreach lef $lef_files {
  read_lef $lef
}
read_def $out/final.def
global_connect
check_placement -verbose

# Spares left unused, with their ties and tie nets, stay out of reach of repair.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match spare_*_tie_*_net [$net getName]]} {
      set unused 0
    }
  }
  if {$unused} {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_*_net [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "Metal finish: $kept spare cells and ties kept dont_touch"

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/final.v
check_antennas -report_file $out/metal_antennas.rpt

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
