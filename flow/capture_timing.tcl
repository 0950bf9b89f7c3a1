# Scan capture timing between the ring and core clock trees
foreach {name value} [list PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7 NUM_THREADS 2 LEVEL slice] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set design sre_$::env(LEVEL)
set out build/$design

# The top reads the slice's placed abstract and its timing views.
if {$::env(LEVEL) eq "top"} {
  set block_lefs [list build/sre_slice/sre_slice.lef]
  set block_libs [list build/sre_slice/sre_slice_ss.lib build/sre_slice/sre_slice_ff.lib]
} else {
  set block_lefs {}
  set block_libs {}
}
foreach {name value} [list BLOCK_LEFS $block_lefs BLOCK_LIBS $block_libs] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file join [file dirname [info script]] libraries.tcl]

proc fail {message} {
  puts "capture_timing: FAIL: $message"
  exit 1
}

# Database and constraints
set database $out/placed.odb
if {[info exists ::env(CAPTURE_DB)]} {
  set database $::env(CAPTURE_DB)
}
set sdc constraints/${design}_capture.sdc
if {[info exists ::env(CAPTURE_SDC)]} {
  set sdc $::env(CAPTURE_SDC)
}
set report $out/capture_timing.rpt
if {[info exists ::env(CAPTURE_REPORT)]} {
  set report $::env(CAPTURE_REPORT)
}
foreach file [list $database $sdc] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# The SDC propagates its clocks only once the tree is built.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_db $database

# A routed layout is timed on its extraction (CAPTURE_SPEF, with CORNER for each corner's name), since the
# placement estimate gives a net the clock or the signal wire model by its mark, which the ECOs can change.
if {[info exists ::env(CAPTURE_SPEF)]} {
  foreach corner $corners {
    set spef [string map [list CORNER [string toupper $corner]] $::env(CAPTURE_SPEF)]
    if {![file exists $spef]} {
      fail "$spef does not exist"
    }
    read_spef -corner $corner $spef
  }
  set parasitics "extracted ([file tail $::env(CAPTURE_SPEF)])"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
read_sdc $sdc

# Ring and core registers
# The slice has a clock of its own on ring_clk. At the top clk reaches the ring master through its test clock mux,
# so the ring registers are those in the fanout of the mux outputs.
if {$::env(LEVEL) eq "top"} {
  set mux_outputs [get_pins -of_objects [get_nets master_ring_clk] -filter "direction == output"]
  set ring_clock_pins [get_fanout -from $mux_outputs -flat -trace_arcs all -levels 64]
  set ring_registers {}
  foreach pin [all_registers -clock_pins] {
    if {$pin in $ring_clock_pins} {
      lappend ring_registers [$pin instance]
    }
  }
  set core_registers {}
  foreach register [all_registers -clock clk] {
    if {$register ni $ring_registers} {
      lappend core_registers $register
    }
  }
} else {
  set ring_registers [all_registers -clock ring_clk]
  set core_registers [all_registers -clock clk]
}
if {[llength $ring_registers] == 0 || [llength $core_registers] == 0} {
  fail "found [llength $ring_registers] ring and [llength $core_registers] core registers"
}

# Crossing slack at each corner
set fh [open $report w]
if {$::clock_tree_built} {
  set clocks "propagated (built tree)"
} else {
  set clocks "ideal (before the clock tree)"
}
puts $fh "Scan capture timing of $design"
puts $fh "database $database"
puts $fh "constraints $sdc"
puts $fh "clocks $clocks"
puts $fh "parasitics $parasitics"
puts $fh "registers ring [llength $ring_registers] core [llength $core_registers]"
if {!$::clock_tree_built} {
  puts $fh ""
  puts $fh "Clocks are ideal, so the ring registers see exactly the skew that the SDC states between the two"
  puts $fh "clock trees (none at the top), and every register of one tree the same arrival. The insertion delays"
  puts $fh "and the skew within each tree are not in these figures. The check counts only after the tree is built"
  puts $fh "(CLOCK_TREE_BUILT=1)."
}
puts $fh ""
puts $fh [format "%-8s %-8s %-14s %6s %6s %12s %12s" corner lag_ps direction setup hold setup_ps hold_ps]

# The slice's SDC gives the largest lag of ring_clk behind clk. Both ends of the window are timed, since the
# largest lag is the worst for hold into the ring registers and none the worst for hold out of them.
if {[info exists ring_clk_lag]} {
  set lags [list $ring_clk_lag 0.0]
} else {
  set lags none
}
set failures {}
set directions [list ring_to_core $ring_registers $core_registers core_to_ring $core_registers $ring_registers]
foreach lag $lags {
  if {$lag ne "none"} {
    set_clock_latency -source $lag [get_clocks ring_clk]
  }
  foreach corner $corners {
    foreach {direction from to} $directions {
      set counts {}
      set slacks {}
      foreach delay {max min} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set paths [find_timing_paths -from $from -to $to -path_delay $delay -scenes $corner \
          -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        lappend counts [llength $paths]
        if {[llength $paths] == 0} {
          lappend slacks none
          lappend failures "no $direction path for $check at $corner, lag $lag"
          continue
        }
        set worst [get_property [lindex $paths 0] slack]
        lappend slacks [format %.1f $worst]
        if {$worst < 0} {
          lappend failures "$direction $check slack [format %.1f $worst] ps at $corner, lag $lag"
        }
      }
      puts $fh [format "%-8s %-8s %-14s %6d %6d %12s %12s" $corner $lag $direction {*}$counts {*}$slacks]
    }
  }
}
puts $fh "(setup and hold give the number of crossing endpoints that have a path)\f"
close $fh

# Worst paths, at the largest lag
if {[lindex $lags 0] ne "none"} {
  set_clock_latency -source [lindex $lags 0] [get_clocks ring_clk]
}
foreach corner $corners {
  foreach {direction from to} $directions {
    report_checks -from $from -to $to -path_delay max -scenes $corner -format full_clock_expanded >> $report
    report_checks -from $from -to $to -path_delay min -scenes $corner -format full_clock_expanded >> $report
    report_checks -from $from -to $to -path_delay min -scenes $corner -group_path_count 20 -sort_by_slack \
      -format end >> $report
  }
  report_checks -path_delay min -scenes $corner -format full_clock_expanded >> $report
}
report_worst_slack -min >> $report

set fh [open $report r]
puts [lindex [split [read $fh] "\f"] 0]
close $fh
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "capture_timing: $failure"
  }
  fail "[llength $failures] crossing checks failed, see $report"
}
puts "capture_timing: pass, see $report"
