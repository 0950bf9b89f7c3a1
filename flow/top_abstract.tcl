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

# Earliest and latest arrival and the slew at each output, at each load of the model's tables
# write_timing_model counts a port's own wire as a lumped capacitance on the pin, and moves each table along the
# load axis by the port buffer's lumped delay, so the wire's resistance between the buffer and the pin is left
# out. On 567afd4 the port buffer of scan_out[8] stood 75 um from its pin (11.8 fF of wire), and the model gave a
# 4 fF load 3.3 ps too early at SS. The output tables are therefore measured here at the pin, with each load
# beyond the port's own wire. The SPEF is read again after each load, since a load changed later in a session is
# timed wrongly until then. Inputs get the constraints' drive, so that the slews match the model's session.
set loads {0 2.88 5.76 11.52 23.04 46.08 92.16}
set edge_times {rise 0 fall 500}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

proc append_point {variable keys value} {
  upvar #0 $variable store
  set points {}
  if {[dict exists $store {*}$keys]} {
    set points [dict get $store {*}$keys]
  }
  dict set store {*}$keys [lappend points $value]
}

set arrivals {}
set slews {}
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $::env(VIEWS_SPEF)
  foreach port [all_outputs] {
    set name [get_name $port]
    with_output_to_variable text "report_arrival -digits 5 $port"
    foreach line [split $text \n] {
      if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> clock edge rise_early rise_late \
             fall_early fall_late]} {
        set edge [expr {$edge eq "^" ? "rise" : "fall"}]
        append_point arrivals [list $name $clock $edge rise] [list $rise_early $rise_late]
        append_point arrivals [list $name $clock $edge fall] [list $fall_early $fall_late]
      }
    }
    with_output_to_variable text "report_slews -digits 5 $port"
    if {[regexp {\^ (\S+):(\S+) v (\S+):(\S+)} $text -> - rise_late - fall_late]} {
      append_point slews [list $name rise] $rise_late
      append_point slews [list $name fall] $fall_late
    }
  }
}

# A measured clock-to-output table, and a value of write_timing_model's table between its load points
proc measured {port clock edge transition side} {
  global arrivals edge_times loads
  if {![dict exists $arrivals $port $clock $edge $transition]} {
    error "report_arrival gives no $transition arrival at $port from the $edge edge of $clock"
  }
  set points [dict get $arrivals $port $clock $edge $transition]
  if {[llength $points] != [llength $loads]} {
    error "[llength $points] arrivals at $port from the $edge edge of $clock for [llength $loads] loads"
  }
  set index [expr {$side eq "early" ? 0 : 1}]
  return [lmap point $points {expr {[lindex $point $index] - [dict get $edge_times $edge]}}]
}

proc interpolate {axis values at} {
  set count [llength $axis]
  for {set i 1} {$i < $count - 1 && [lindex $axis $i] < $at} {incr i} {}
  lassign [lrange $axis $i-1 $i] x0 x1
  lassign [lrange $values $i-1 $i] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

proc table_line {head numbers tail} {
  return $head[join [lmap number $numbers {format %.5f $number}] ,]$tail
}

# The latest arrival of each transition at a port, whichever clock edge it comes from, at each load
proc latest {port transition} {
  global arrivals
  if {![dict exists $arrivals $port]} {
    error "report_arrival gives no arrival at $port"
  }
  set best {}
  dict for {clock edges} [dict get $arrivals $port] {
    dict for {edge transitions} $edges {
      if {![dict exists $transitions $transition]} {
        continue
      }
      set late [lmap point [dict get $transitions $transition] {lindex $point 1}]
      if {![llength $best] || [lindex $late 0] > [lindex $best 0]} {
        set best $late
      }
    }
  }
  if {[llength $best] != [llength $::loads]} {
    error "report_arrival gives no $transition arrival at $port at every load"
  }
  return $best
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

# Output tables of the model, from the pin as measured above
# A chip's STA looks a table up at the pin's capacitance (the port's own wire) plus its load, so each table gets
# that capacitance plus the measured loads as its axis. Clock-to-output delays and slews are the measured ones.
# A combinational arc keeps its own delay at the bare pin, and follows the pin's latest arrival beyond it.
set name ""
set direction ""
set capacitance ""
set related ""
set type ""
set table ""
set axis {}
set arcs 0
set tables 0
set deviations {}
set lines $result
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set direction ""
    set capacitance ""
    set type ""
  }
  regexp {^\s*direction : (\S+);} $line -> direction
  if {$type eq ""} {
    regexp {^\s*capacitance : (\S+);} $line -> capacitance
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
    set table ""
  }
  regexp {related_pin : "([^"]+)";} $line -> related
  if {[regexp {timing_type : (\S+);} $line -> type] && $direction eq "output"
      && $type in {rising_edge falling_edge combinational}} {
    incr arcs
  }
  if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    set axis {}
  }
  if {$direction eq "output" && $type in {rising_edge falling_edge combinational}
      && $table in {cell_rise cell_fall rise_transition fall_transition}} {
    if {[regexp {^(\s*index_1\(")([^"]+)("\);)$} $line -> head values tail]} {
      if {$capacitance eq ""} {
        error "no capacitance on output pin $name before its tables"
      }
      set axis [lmap value [split $values ,] {string trim $value}]
      set line $head[join [lmap load $loads {format %.5f [expr {$capacitance + $load}]}] {,  }]$tail
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
      if {![llength $axis]} {
        error "a $table table of $name without its own load axis"
      }
      set values [split $values ,]
      set transition [expr {$table in {cell_rise rise_transition} ? "rise" : "fall"}]
      if {$table in {rise_transition fall_transition}} {
        if {![dict exists $slews $name $transition]
            || [llength [dict get $slews $name $transition]] != [llength $loads]} {
          error "report_slews gives no $transition slew at $name at every load"
        }
        set line [table_line $head [dict get $slews $name $transition] $tail]
      } elseif {$type eq "combinational"} {
        set bare [interpolate $axis $values $capacitance]
        set latest [latest $name $transition]
        set line [table_line $head [lmap arrival $latest {expr {$bare + $arrival - [lindex $latest 0]}}] $tail]
      } else {
        set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
        set late [measured $name $related $edge $transition late]
        lappend deviations [expr {abs([lindex $late 0] - [interpolate $axis $values $capacitance])}]
        set line [table_line $head $late $tail]
      }
      incr tables
    }
  }
  lappend result $line
}
if {!$tables || $tables != 4 * $arcs} {
  error "$tables output tables measured for $arcs output arcs"
}

# Each clock-to-output table of write_timing_model must agree with the measurement at the bare pin, where it is
# exact, or the two sessions did not time the same layout.
set deviation [tcl::mathfunc::max {*}$deviations]
puts [format "Output tables: %d tables of %d arcs measured at the pin, clock-to-output within %.2f ps of\
  write_timing_model at the bare pin" $tables $arcs $deviation]
if {$deviation > 0.5} {
  error [format "a clock-to-output table differs from write_timing_model by %.2f ps at the bare pin" $deviation]
}

set handle [open $::env(VIEWS_LIB) w]
puts -nonewline $handle [join $result \n]
close $handle

# Min library: the model with each clock-to-output table from its output's earliest arrivals
# Every other group is kept as it is, so an STA that reads the pair with read_liberty -max and -min finds the same
# arcs in both. test_mode's arcs to scan_out keep their latest delays, since test_mode is held by case analysis in
# every mode.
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
    set early [measured $name $related $edge $transition early]
    foreach value [split $values ,] first $early {
      lappend moved [expr {$first - $value}]
    }
    set line [table_line $head $early $tail]
  }
  lappend min_lines $line
}
if {![llength $moved] || [llength $moved] != 2 * [llength $loads] * $edge_arcs} {
  error "[llength $moved] clock-to-output values moved for $edge_arcs clock-to-output arcs"
}
set moved [lsort -real $moved]
puts [format "Min library: %d clock-to-output tables moved by %.1f to %.1f ps" [expr {2 * $edge_arcs}] \
  [lindex $moved 0] [lindex $moved end]]
set handle [open $::env(VIEWS_MIN_LIB) w]
puts -nonewline $handle [join $min_lines \n]
close $handle

if {$::env(VIEWS_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
