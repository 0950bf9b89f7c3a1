# Abstract and timing model of the routed top for chip integration, one corner a session
source $::env(FLOW_DIR)/libraries.tcl

# The slice's min library beside its model from BLOCK_LIBS, so that the min model below gets the slices' earliest
# outputs
set corner $::env(CORNERS)
read_liberty -corner $corner -min $::env(VIEWS_SLICE_MIN_LIB)

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Clock insertion from each clock port, each slice's own tree included
# Where a slice holds a clock's earliest or latest registers, write_timing_model gives only the arrival at the
# slice's clock pin as the clock tree path, without the slice's own tree (at FF the late clk insertion came out
# as 226 ps, below the early 233, against 364). The paths are measured here and written into the model below.
# They are measured on bare propagated clocks, as the model sees them: once the constraints are read, the input
# delay on test_mode reaches the ring registers' clock pins through the test clock muxes.
set latencies {}
foreach clock {clk ring_clk jtag_tck} {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
foreach clock {clk ring_clk jtag_tck} {
  with_output_to_variable text "report_clock_latency -include_internal_latency -clocks $clock -digits 5"
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
      set transition $from-$to
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      dict set latencies $clock min_clock_tree_path $transition $early
      dict set latencies $clock max_clock_tree_path $transition $late
    }
  }
}

# Earliest and latest arrival at each output from each clock edge, under the same bare clocks
# write_timing_model builds every clock-to-output table from the latest arrival alone. The earliest ones go into
# the min library below.
set arrivals {}
foreach port [all_outputs] {
  with_output_to_variable text "report_arrival -digits 5 $port"
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> clock edge rise_early rise_late \
           fall_early fall_late]} {
      set edge [expr {$edge eq "^" ? "rise" : "fall"}]
      dict set arrivals [get_name $port] $clock $edge rise [list $rise_early $rise_late]
      dict set arrivals [get_name $port] $clock $edge fall [list $fall_early $fall_late]
    }
  }
}
delete_clock [all_clocks]

# The clock drivers stay out of the model, which would otherwise count them into every arc. The clocks are
# propagated through the top's tree and, at each slice's clk pin, through that slice's own view of the corner.
set sre_timing_model 1
set ::clock_tree_built 1
read_sdc $::env(SDC)

# One view serves the chip in every mode, so the test pins are left free, as in the slice's view.
unset_case_analysis [get_ports {scan_en test_mode}]

# The parasitics again, after the constraints' output load
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name sre_top_$corner -cell_name sre_top $::env(VIEWS_LIB)

# Clock tree paths of the model, from the insertion measured above
set handle [open $::env(VIEWS_LIB)]
set lines [split [read $handle] \n]
close $handle
set clock ""
set sense ""
set type ""
set edge ""
set rewritten 0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set clock [expr {[dict exists $latencies $name] ? $name : ""}]
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set sense ""
    set type ""
  }
  regexp {timing_sense : (\S+);} $line -> sense
  regexp {timing_type : (\S+);} $line -> type
  regexp {^\s*cell_(rise|fall)\(} $line -> edge
  if {$clock ne "" && $type in {min_clock_tree_path max_clock_tree_path}
      && [regexp {^(\s*values\(")(-?[0-9.]+)("\);)$} $line -> head value tail]} {
    # A negative-unate path ends in the opposite edge to the clock's at the pin.
    if {$sense eq "positive_unate"} {
      set transition $edge-$edge
    } else {
      set transition [expr {$edge eq "rise" ? "fall" : "rise"}]-$edge
    }
    if {![dict exists $latencies $clock $type $transition]} {
      error "report_clock_latency gives no $transition latency of $clock for its $type"
    }
    set latency [dict get $latencies $clock $type $transition]
    puts [format "Clock tree path: %s %s %s %s, %.1f ps written as %.1f" $clock $type $sense $edge $value $latency]
    set line $head$latency$tail
    incr rewritten
  }
  lappend result $line
}
if {$rewritten < 4} {
  error "only $rewritten clock tree path values found in $::env(VIEWS_LIB)"
}
set handle [open $::env(VIEWS_LIB) w]
puts -nonewline $handle [join $result \n]
close $handle

# Min library: the model with each clock-to-output table moved by its output's earliest less latest arrival
# This is the table that write_timing_model would build from the earliest arrival. Every other group is kept as
# it is, so an STA that reads the pair with read_liberty -max and -min finds the same arcs in both. test_mode's
# arcs to scan_out keep their latest delays, since test_mode is held by case analysis in every mode.
set name ""
set related ""
set type ""
set table ""
set edge_arcs 0
set moved {}
set min_lines {}
foreach line $result {
  if {[regexp {^library \(} $line]} {
    set line "library (sre_top_${corner}_min) \{"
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
set handle [open $::env(VIEWS_MIN_LIB) w]
puts -nonewline $handle [join $min_lines \n]
close $handle

if {$::env(VIEWS_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
