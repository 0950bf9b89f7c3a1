# Abstract and timing model of the routed slice, one corner a session
source $::env(FLOW_DIR)/libraries.tcl

set out $::env(OUT_DIR)
set design $::env(DESIGN)
set corner $::env(CORNERS)
read_db $out/final.odb

# The model is written without the clock drivers, which write_timing_model would count into every arc.
set sre_timing_model 1
set ::clock_tree_built 1
read_sdc $::env(SDC)

# One view serves the top in every mode, so the test pins are left free and it holds the scan and bypass arcs.
unset_case_analysis [get_ports {scan_en test_mode}]

# Parasitics extracted from the routed wires
# extract_parasitics leaves the timer without them, so the model would be written from bare pins. They are
# written out and read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/abstract_$corner.spef
read_spef $out/abstract_$corner.spef

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# Earliest and latest arrival at each output from each clock edge
# write_timing_model builds every clock-to-output table from the latest arrival alone, with the port delays, output
# loads and derates set aside. The arrivals are measured the same way, on a copy of each clock that no port delay
# refers to, and the earliest ones go into the min library below. The constraints' clocks stay, because OpenSTA
# fails some time after an input delay with a reference pin is deleted.
unset_timing_derate
set_load 0 [all_outputs]
foreach clock {clk ring_clk} {
  set period [get_property [get_clocks $clock] period]
  create_clock -name ${clock}_alone -period $period -add [get_ports $clock]
}
set_propagated_clock [get_clocks *_alone]
set arrivals {}
foreach port [all_outputs] {
  with_output_to_variable text "report_arrival -digits 5 $port"
  foreach line [split $text \n] {
    if {[regexp {^\((\S+)_alone ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> clock edge rise_early rise_late \
           fall_early fall_late]} {
      set edge [expr {$edge eq "^" ? "rise" : "fall"}]
      dict set arrivals [get_name $port] $clock $edge rise [list $rise_early $rise_late]
      dict set arrivals [get_name $port] $clock $edge fall [list $fall_early $fall_late]
    }
  }
}

# Min library: the model with each clock-to-output table moved by its output's earliest less latest arrival
# Every other group is kept as it is, so that the top and the chip find the same arcs in both files. test_mode's
# arcs to scan_out keep their latest delays, since test_mode is held by case analysis in every mode.
set handle [open $out/${design}_$corner.lib]
set lines [split [read $handle] \n]
close $handle
set name ""
set related ""
set type ""
set table ""
set edge_arcs 0
set moved {}
set min_lines {}
foreach line $lines {
  if {[regexp {^library \(} $line]} {
    set line "library (${design}_${corner}_min) \{"
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> name
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
    set table ""
  }
  regexp {related_pin : "([^"]+)";} $line -> related
  if {[regexp {timing_type : (\S+);} $line -> type] && $type in {rising_edge falling_edge}} {
    incr edge_arcs
  }
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
  if {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}
      && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
    set transition [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    if {![dict exists $arrivals $name $related $edge $transition]} {
      error "report_arrival gives no $transition arrival at $name from the $edge edge of $related"
    }
    lassign [dict get $arrivals $name $related $edge $transition] early late
    set shift [expr {$early - $late}]
    set shifted {}
    foreach value [split $values ,] {
      lappend shifted [format %.5f [expr {$value + $shift}]]
    }
    set line $head[join $shifted ,]$tail
    lappend moved $shift
  }
  lappend min_lines $line
}
if {![llength $moved] || [llength $moved] != 2 * $edge_arcs} {
  error "[llength $moved] clock-to-output tables moved for $edge_arcs clock-to-output arcs"
}
set moved [lsort -real $moved]
puts [format "Min library: %d clock-to-output tables moved by %.1f to %.1f ps" [llength $moved] \
  [lindex $moved 0] [lindex $moved end]]
set handle [open $out/${design}_${corner}_min.lib w]
puts -nonewline $handle [join $min_lines \n]
close $handle
