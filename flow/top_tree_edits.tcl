# Test clock muxes on the core tree
# In shift the test clock muxes pass clk to the ring master and to each slice's ring_clk pin. The tree builder
# takes each mux's clk input for a register pin and balances it with delay buffers, so the registers behind the
# muxes came out up to 700 ps after the core registers. Each mux's clk input is moved to the tree net whose
# arrival, with the delay behind the mux, comes nearest its target (the earliest net if none is early enough),
# and the delay buffers left without load go.
# A slice's ring_clk pin counts with its insertion in the slice's view, and the registers behind a mux aim at the
# mean of the core registers.
set block [ord::get_db_block]

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc arrival {iterm} {
  set value [get_property [get_pins [$iterm getName]] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at [$iterm getName]"
  }
  return $value
}

# Insertion of a block's clock pin at the slow corner, from its Liberty view
proc view_insertion {pin} {
  set lib [lsearch -inline -glob $::env(BLOCK_LIBS) *_ss.lib]
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set start [string first max_clock_tree_path $text $start]
  regexp -start $start {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value
  return $value
}
set ring_insertion [view_insertion ring_clk]

# Clock arrival at a register, or at a slice's registers through its ring_clk pin
proc end_arrival {iterm} {
  global ring_insertion
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return [expr {[arrival $iterm] + $ring_insertion}]
  }
  return [arrival $iterm]
}

# Core tree: nets from the clk port through buffers, and the pins that end it
set tree_nets {}
set sinks {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend pending [output_net $inst]
    } else {
      lappend sinks $iterm
    }
  }
}

# Core registers' mean
set core_arrivals {}
foreach iterm $sinks {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend core_arrivals [arrival $iterm]
  }
}
set core_mean [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}]
puts [format "Tree edits: %d core registers, mean arrival %.1f ps in shift" [llength $core_arrivals] $core_mean]

# Clock pins behind a gate, through any combinational cell
proc clock_ends {inst} {
  set ends {}
  set pending [list [output_net $inst]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(SDFH|DFF|DLL|ICG)} [$master getName]]} {
        lappend ends $iterm
      } else {
        lappend pending [output_net [$iterm getInst]]
      }
    }
  }
  return $ends
}

# Unloaded buffers up the old branch
proc remove_dead_branch {net} {
  set count 0
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer $driver]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
    incr count
  }
  return $count
}

set old_nets {}
foreach sink $sinks {
  set gate [$sink getInst]
  set master [$gate getMaster]
  if {[$master isBlock] || [regexp {^(SDFH|DFF|DLL|ICG)} [$master getName]]} {
    continue
  }
  set end_arrivals [lmap iterm [clock_ends $gate] {end_arrival $iterm}]
  set end_mean [expr {[tcl::mathop::+ {*}$end_arrivals] / [llength $end_arrivals]}]
  set target $core_mean
  set behind [expr {$end_mean - [arrival $sink]}]
  set wanted [expr {$target - $behind}]

  if {[arrival $sink] <= $wanted} {
    puts [format "Tree edits: %s kept, ends %.1f ps against %.1f" [$sink getName] $end_mean $target]
    continue
  }

  # Latest buffered tree net that is not later than wanted, else the earliest
  set old_net [$sink getNet]
  set best ""
  set best_arrival -inf
  set earliest ""
  set earliest_arrival inf
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    if {$net eq $old_net || $driver eq "NULL"} {
      continue
    }
    set net_arrival [arrival $driver]
    if {$net_arrival <= $wanted && $net_arrival > $best_arrival} {
      set best $net
      set best_arrival $net_arrival
    }
    if {$net_arrival < $earliest_arrival} {
      set earliest $net
      set earliest_arrival $net_arrival
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  $sink disconnect
  $sink connect $best
  lappend old_nets $old_net
  puts [format "Tree edits: %s from %s to %s, ends %.1f ps against %.1f, wanted %.1f at the gate" \
    [$sink getName] [$old_net getName] [$best getName] $end_mean $target $wanted]
}

foreach net $old_nets {
  puts "Tree edits: [remove_dead_branch $net] buffers without load removed"
}

# Result
estimate_parasitics -placement
foreach sink $sinks {
  set gate [$sink getInst]
  if {[[$gate getMaster] isBlock] || [regexp {^(SDFH|DFF|DLL|ICG)} [[$gate getMaster] getName]]} {
    continue
  }
  set end_arrivals [lmap iterm [clock_ends $gate] {end_arrival $iterm}]
  set end_mean [expr {[tcl::mathop::+ {*}$end_arrivals] / [llength $end_arrivals]}]
  puts [format "Tree edits: behind %s, %d clock pins at %.1f to %.1f ps, mean %.1f, against %.1f" [$gate getName] \
    [llength $end_arrivals] [tcl::mathfunc::min {*}$end_arrivals] [tcl::mathfunc::max {*}$end_arrivals] $end_mean $core_mean]
}

# Slice clock pins
# The slices' registers must share the top registers' mean arrival, so each slice clk pin is clocked early by
# the slice's insertion, from its SS view. The builder's macro tree reached the pins over wires of up to 100 um
# and came out 43 to 126 ps late in flat timing. Each slice now takes the clock from a tree pin near its own clk
# pin that is early enough, through a chain of delay buffers sized by timing and a buffer beside the pin.
proc view_clock_insertion {pin} {
  set lib [lsearch -inline -glob $::env(BLOCK_LIBS) *_ss.lib]
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $text $start]
    regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set slice_insertion [view_clock_insertion clk]
set wanted [expr {$core_mean - $slice_insertion}]

# A net never takes its driver's name, since Yosys can't read a netlist in which a cell and a wire share one.
proc new_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Gates on the tree (the test clock muxes' clk gate) drive their loads through a BUFx12 of their own. The
# AND2 that passes clk to the ring clock mux in shift stood 163 um from it, and its clock net, which no
# repair stage sizes, reached 321 ps of slew at SS.
foreach sink $sinks {
  set gate [$sink getInst]
  set master [$gate getMaster]
  if {[$master isBlock] || [regexp {^(SDFH|DFF|DLL|ICG)} [$master getName]] || [is_buffer $gate]} {
    continue
  }
  set output [output_net $gate]
  if {$output eq "NULL"} {
    continue
  }
  set gate_pin [$output getFirstOutput]
  $gate_pin disconnect
  set gate_net [odb::dbNet_create $block [$gate getName]_gated]
  $gate_net setSigType CLOCK
  $gate_pin connect $gate_net
  set driver [odb::dbInst_create $block $buffer_master [$gate getName]_driver]
  [$driver findITerm A] connect $gate_net
  [$driver findITerm Y] connect $output
  $driver setLocation {*}[$gate getLocation]
  $driver setPlacementStatus PLACED
  puts "Tree edits: [$gate getName] drives [$output getName] through [$driver getName]"
}

# Slices by the place of their clk pin
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sre_slice"} {
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    lappend slice_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
  }
}

# Taps: each input pin on the clock tree's nets from the port down to the registers, with its place and arrival
set taps {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend pending [output_net $inst]
    }
    lassign [$inst getLocation] x y
    lappend taps [list $net $x $y [arrival $iterm]]
  }
}

# Each slice hangs on the latest tap within 80 um, or else 160 um, whose estimated arrival at the pin is not late.
# A buffer at the tap drives the wire to a delay buffer and the pin's buffer, and delay buffers make up the rest.
# Without the tap's own buffer, four slices' wires on the clk port's net took its slew to 322 ps at SS and
# delayed the whole register tree by 66 ps.
set slice_chains {}
foreach slice_pin $slice_pins {
  lassign $slice_pin pin_x pin_y pin
  set slice [$pin getInst]
  set name [$slice getName]
  lassign [$slice getLocation] - slice_y
  set buffer_y [expr {$pin_y > $slice_y ? $pin_y - 2500 : $pin_y + 2500}]
  set best ""
  set best_estimate -inf
  set earliest ""
  set earliest_estimate inf
  foreach reach {80.0 160.0} {
    foreach tap $taps {
      lassign $tap net x y tap_arrival
      set distance [expr {(abs($x - $pin_x) + abs($y - $buffer_y)) / 1000.0}]
      if {$distance > $reach} {
        continue
      }
      set estimate [expr {$tap_arrival + 120.0 + 0.3 * $distance}]
      if {$estimate <= $wanted && $estimate > $best_estimate} {
        set best $tap
        set best_estimate $estimate
      }
      if {$estimate < $earliest_estimate} {
        set earliest $tap
        set earliest_estimate $estimate
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  if {$best eq ""} {
    error "no clock tree pin within 160 um of $name's clk pin"
  }
  lassign $best tap_net tap_x tap_y tap_arrival
  set old_net [$pin getNet]
  if {$old_net ne "NULL"} {
    $pin disconnect
  }
  set tap_out [new_buffer ${name}_clk_tap $buffer_master $tap_x $tap_y $tap_net]
  set delay_x $pin_x
  set delay_y [expr {($tap_y + $buffer_y) / 2}]
  set chain_start [new_buffer ${name}_clk_delay_0 $delay_master $delay_x $delay_y $tap_out]
  set pin_net [new_buffer ${name}_clk_buffer $buffer_master $pin_x $buffer_y $chain_start]
  $pin connect $pin_net
  dict set slice_chains $name [list $pin [$block findInst ${name}_clk_buffer] 1 $delay_x $delay_y]
  puts [format "Tree edits: %s clk pin from %s at (%.1f, %.1f) um, %.1f ps" $name [$tap_net getName] \
    [expr {$tap_x / 1000.0}] [expr {$tap_y / 1000.0}] $tap_arrival]
}

# Delay buffers ahead of each pin's buffer, sized by timing over every slice at once
proc add_delay {name} {
  global block delay_master slice_chains
  lassign [dict get $slice_chains $name] pin buffer count x y
  set input [$buffer findITerm A]
  set source [$input getNet]
  $input disconnect
  set delayed [new_buffer ${name}_clk_delay_$count $delay_master $x $y $source]
  $input connect $delayed
  dict set slice_chains $name [list $pin $buffer [expr {$count + 1}] $x $y]
}

proc remove_delay {name} {
  global block slice_chains
  lassign [dict get $slice_chains $name] pin buffer count x y
  if {$count <= 1} {
    return 0
  }
  set input [$buffer findITerm A]
  set delayed [$input getNet]
  set delay [[$delayed getFirstOutput] getInst]
  set source [[$delay findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delayed
  $input connect $source
  dict set slice_chains $name [list $pin $buffer [expr {$count - 1}] $x $y]
  return 1
}

# Register tree delay
# A slice far from the clk port can't be early enough: slices 3 and 7 came out 58 ps late with a single delay
# buffer. The register tree's root is delayed instead, by buffers ahead of the builder's root buffer, until
# the latest slice is no longer late. The slices' taps lie above that point, so they keep their arrival.
proc core_register_mean {} {
  global sinks
  set arrivals {}
  foreach iterm $sinks {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend arrivals [arrival $iterm]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc latest_slice {} {
  global slice_chains slice_insertion
  set latest -inf
  dict for {name chain} $slice_chains {
    set latest [expr {max($latest, [arrival [lindex $chain 0]] + $slice_insertion)}]
  }
  return $latest
}

set root [$block findInst clkbuf_0_clk]
if {$root eq "NULL"} {
  error "the tree builder's root buffer clkbuf_0_clk is missing"
}
set root_delays 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set core_mean [core_register_mean]
  set late [expr {[latest_slice] - $core_mean}]
  if {$late <= 0} {
    break
  }
  set root_input [$root findITerm A]
  set source [$root_input getNet]
  $root_input disconnect
  set delayed [new_buffer clk_root_delay_$root_delays $buffer_master {*}[$root getLocation] $source]
  $root_input connect $delayed
  incr root_delays
}
set wanted [expr {$core_mean - $slice_insertion}]
puts [format "Tree edits: %d buffers ahead of the register tree's root, core registers' mean %.1f ps" $root_delays $core_mean]

# Each slice is held from 3 ps early to 20 ps late. An early slice costs its header inputs setup: slice 5 at
# 8.4 ps early missed by 12.0 ps at global route, while hold there had 9.5 ps to spare at FF.
set delay_step 23.0
set early_limit -3.0
set late_limit 20.0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set changed 0
  dict for {name chain} $slice_chains {
    set error [expr {[arrival [lindex $chain 0]] - $wanted}]
    if {$error < $early_limit} {
      set count [expr {$round == 0 ? max(1, int(-$error / $delay_step)) : 1}]
      for {set k 0} {$k < $count} {incr k} {
        add_delay $name
      }
      incr changed
    } elseif {$error > $late_limit && [remove_delay $name]} {
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}

estimate_parasitics -placement
dict for {name chain} $slice_chains {
  puts [format "Tree edits: %s registers at %.1f ps in shift at SS (%d delay buffers, view insertion %.1f), against %.1f" \
    $name [expr {[arrival [lindex $chain 0]] + $slice_insertion}] [lindex $chain 2] $slice_insertion $core_mean]
}

# Lockup latches
# The tree stage took the lockup latches on clk off the tree (flow/cts.tcl). Each group at one place hangs on the
# tree pin within 60 um, or else 120 um, whose estimated arrival at the latches comes nearest the core registers'
# mean, through a buffer at that pin (so the branch above sees one small input), a buffer beside the latches and,
# past 50 um, one more midway. With the first buffer alone, a latch 99 um away saw 125 ps of clock slew at TT on
# global-route parasitics.
estimate_parasitics -placement
set core_mean [core_register_mean]
set taps {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend pending [output_net $inst]
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list $net $x $y [arrival $iterm]]
  }
}

set latch_groups {}
foreach iterm $::loose_latches {
  lassign [[$iterm getInst] getLocation] x y
  set key [format "%d,%d" [expr {round($x / 2000.0)}] [expr {round($y / 2000.0)}]]
  dict lappend latch_groups $key $iterm
}

set latch_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# Latest tree pin whose estimated arrival at the latches, through the chain and its wire, is not after the
# target, else the earliest. Delay buffers make up the rest.
proc latch_tap {x y delay target} {
  global taps
  set best ""
  set best_estimate -inf
  set earliest ""
  set earliest_estimate inf
  foreach reach {60.0 120.0} {
    foreach tap $taps {
      lassign $tap net tap_x tap_y tap_arrival
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
      if {$distance > $reach} {
        continue
      }
      set estimate [expr {$tap_arrival + $delay + 0.3 * $distance}]
      if {$estimate <= $target && $estimate > $best_estimate} {
        set best $tap
        set best_estimate $estimate
      }
      if {$estimate < $earliest_estimate} {
        set earliest $tap
        set earliest_estimate $estimate
      }
    }
    if {$best ne "" && $best_estimate >= $target - 15.0} {
      break
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  if {$best eq ""} {
    error "no clock tree pin within 120 um of ($x, $y)"
  }
  return $best
}

# The latches open on the falling edge, whose latency at SS is about 45 ps over the rising edge's down the
# same buffers, so that is the one aimed at the registers' mean. A second round corrects each group's buffer
# delay by what the first one measured.
set clock_fall [expr {[get_property [get_clocks clk] period] / 2.0}]
proc latch_arrival {iterm} {
  global clock_fall
  return [expr {[get_property [get_pins [$iterm getName]] arrival_max_fall] - $clock_fall}]
}
set latch_target [expr {$core_mean - 5.0}]
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set latch_chains {}
dict for {key pins} $latch_groups {
  set first [[lindex $pins 0] getInst]
  set name [$first getName]
  lassign [$first getLocation] latch_x latch_y
  lassign [latch_tap $latch_x $latch_y 85.0 $latch_target] tap_net tap_x tap_y tap_arrival
  set distance [expr {(abs($tap_x - $latch_x) + abs($tap_y - $latch_y)) / 1000.0}]
  set net [new_buffer ${name}_clock_tap $tap_master $tap_x $tap_y $tap_net]
  if {$distance > 50.0} {
    set net [new_buffer ${name}_clock_middle $latch_master [expr {($tap_x + $latch_x) / 2}] \
      [expr {($tap_y + $latch_y) / 2}] $net]
  }
  set net [new_buffer ${name}_clock_buffer $latch_master $latch_x $latch_y $net]
  foreach pin $pins {
    $pin connect $net
  }
  dict set latch_chains $key [list [$block findInst ${name}_clock_tap] [lindex $pins 0] \
    [expr {$tap_arrival + 0.3 * $distance}]]
}

# The second round may move a chain's tap buffer, and its middle buffer with it.
estimate_parasitics -placement
dict for {key entry} $latch_chains {
  lassign $entry tap_buffer pin base
  lassign [[$pin getInst] getLocation] latch_x latch_y
  set delay [expr {[latch_arrival $pin] - $base}]
  lassign [latch_tap $latch_x $latch_y $delay $latch_target] tap_net tap_x tap_y
  set input [$tap_buffer findITerm A]
  if {[$input getNet] ne $tap_net} {
    $input disconnect
    $input connect $tap_net
    $tap_buffer setLocation $tap_x $tap_y
    set middle [$block findInst [[$pin getInst] getName]_clock_middle]
    if {$middle ne "NULL"} {
      $middle setLocation [expr {($tap_x + $latch_x) / 2}] [expr {($tap_y + $latch_y) / 2}]
    }
  }
}

# Delay buffers beside the latches bring each early group to within 10 ps of the target.
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set changed 0
  dict for {key entry} $latch_chains {
    lassign $entry tap_buffer pin
    if {[latch_arrival $pin] - $latch_target >= -10.0} {
      continue
    }
    set name [[$pin getInst] getName]
    set buffer [$block findInst ${name}_clock_buffer]
    set input [$buffer findITerm A]
    set source [$input getNet]
    $input disconnect
    lassign [$buffer getLocation] x y
    set count 0
    while {[$block findInst ${name}_clock_delay_$count] ne "NULL"} {
      incr count
    }
    $input connect [new_buffer ${name}_clock_delay_$count $delay_master $x $y $source]
    incr changed
  }
  if {$changed == 0} {
    break
  }
}

estimate_parasitics -placement
set core_mean [core_register_mean]
foreach iterm $::loose_latches {
  puts [format "Tree edits: %s falls at %.1f ps in shift at SS, against %.1f" [$iterm getName] [latch_arrival $iterm] \
    $core_mean]
}

unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
