# Floorplan and scan targets on a placed database
set level $::env(LEVEL)
set out $::env(OUT_DIR)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# Targets of the specification
set utilization_tolerance 5.0
set macro_orients {R0 MY}
if {$level eq "slice"} {
  set utilization_target 53.0
  set halo_least 2.0
  set routing_layers {M1 M6}
  set macro_count 6
} else {
  # The top's core is set by the slice rows and the spine, so it has no utilization target of its own.
  set utilization_target {}
  set halo_least 1.0
  set routing_layers {M1 M7}
  set macro_count 8
}

# Routing layers, in the flow's settings and in the database
set tech [ord::get_db_tech]
set flow_layers [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
if {$flow_layers ne $routing_layers} {
  fail "flow routes on [join $flow_layers -], the target is [join $routing_layers -]"
}
set block_layers [list [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]]
if {$block_layers ne $routing_layers} {
  fail "database routes on [join $block_layers -], the target is [join $routing_layers -]"
}
set top_level [[$tech findLayer [lindex $routing_layers 1]] getRoutingLevel]

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "Utilization %.1f%% (target %s)" $utilization \
  [expr {$utilization_target eq "" ? "none" : "$utilization_target%"}]]
if {$utilization_target ne "" && abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is more than %.0f points from %.0f%%" \
    $utilization $utilization_tolerance $utilization_target]
}

# Macros: count, placement, orientation, halo and no rows beneath
if {[llength $macros] != $macro_count} {
  fail "[llength $macros] macros, expected $macro_count"
}
set halo_dbu [expr {round($halo_least * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set allowed $macro_orients
  if {$level eq "top"} {
    # The south row is the north row mirrored about the x axis.
    regexp {(\d+)$} $name -> index
    set allowed [expr {$index < 4 ? "R0" : "MX"}]
  }
  if {[$inst getOrient] ni $allowed} {
    fail "macro $name is oriented [$inst getOrient], allowed are $allowed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "macro $name has no halo"
    continue
  }
  if {[$halo xMin] < $halo_dbu || [$halo yMin] < $halo_dbu ||
      [$halo xMax] < $halo_dbu || [$halo yMax] < $halo_dbu} {
    fail "macro $name has a halo under $halo_least um"
  }
  set keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [lindex $keep_out 2] && [$row_box xMax] > [lindex $keep_out 0] &&
        [$row_box yMin] < [lindex $keep_out 3] && [$row_box yMax] > [lindex $keep_out 1]} {
      fail "row [$row getName] runs into the keep-out of macro $name"
      break
    }
  }
}

# Pin sides by interface
set die [$block getDieArea]
proc pin_side {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  return inside
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$level eq "slice"} {
    set side [expr {[string match hdr_* $name] ? "north" : "south"}]
  } elseif {[regexp {^hdr(\d)_} $name -> slice]} {
    set side [expr {$slice < 4 ? "north" : "south"}]
  } elseif {[string match res* $name]} {
    set side east
  } else {
    set side west
  }
  set found [pin_side $bterm $die]
  if {$found ne $side} {
    fail "pin $name is on the $found edge, its interface belongs on the $side edge"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin $name is on [[$box getTechLayer] getName], above [lindex $routing_layers 1]"
      }
    }
  }
}

# Scan: every flop is a scan flop with SE on scan_en, apart from the listed unscanned ones
set listed {}
set file [open $out/unscanned_flops.txt]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    dict set listed $line 1
  }
}
close $file

# The port that drives a net, through any buffers that repair added
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      return ""
    }
    set net [[$buffer findITerm A] getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $listed $name]} {
    continue
  }
  if {![string match SDFH* $master]} {
    fail "flop $name is $master, not a scan flop"
    continue
  }
  if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    fail "scan flop $name has SE off scan_en"
  }
  incr scan_flops
}
puts "Scan flops $scan_flops, listed unscanned [dict size $listed]"

# Supplies: every power and ground pin of every instance on VDD or VSS
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$unsupplied < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
      incr unsupplied
    }
  }
}
if {$unsupplied > 10} {
  fail "$unsupplied supply pins are not on their supply net"
}

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] violations"
  exit 1
}
puts "check_floorplan: clean"
