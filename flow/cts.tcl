# Clock tree, post-tree repair at both corners, and clocked timing
source $::env(FLOW_DIR)/libraries.tcl

set out $::env(OUT_DIR)
read_db $out/stitched.odb
set_dont_use $dont_use
read_sdc $::env(SDC)
source $platform/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, near M2 and M3. The trunks are routed on M5 (19 ohm/um),
# which carries only the grid's straps here, so the tree is built and timed with M5's resistance.
set_wire_rc -clock -layer M5

# SRAM clock gates beside their SRAMs
# The placer leaves each gate by its enable logic, far from the SRAM's clock pin, and that pin alone is 25 fF,
# which an ICGx1 drives with a 390 ps slew and 200 ps of delay at SS. Each gate is moved to its SRAM's clock pin
# and given an LVT buffer to drive it. The register banks' gates stay where the placer put them, and the builder
# gives each its own tree.
set block [ord::get_db_block]
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    if {[[$clock_pin getNet] getName] ne "clk"} {
      continue
    }
    set macro_pins {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$sink getInst] getMaster] isBlock]} {
        lappend macro_pins $sink
      }
    }
    if {[llength $macro_pins] == 0} {
      continue
    }
    lappend clock_gates $inst
    foreach sink $macro_pins {
      set box [$sink getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      $inst setLocation $pin_x $pin_y
      set gate_name [string map {.u_icg ""} [$inst getName]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${gate_name}.clock_buffer]
      set buffered_net [odb::dbNet_create $block ${gate_name}.buffered_clk]
      $buffered_net setSigType CLOCK
      [$buffer findITerm A] connect [$sink getNet]
      $sink disconnect
      $sink connect $buffered_net
      [$buffer findITerm Y] connect $buffered_net
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
    }
  }
}
detailed_placement

# Register tree for clk and ring_clk
# The builder puts the SRAM clock gates on a macro tree of their own, two buffers deep against five for the
# registers. The gates are therefore taken off clk while the tree is built, and then each is hung two levels
# above the flops, on the input of the buffer that drives its nearest leaf buffer, so that the gate and its
# buffer stand in for those two and the SRAM is clocked with the registers.
foreach gate $clock_gates {
  [$gate findITerm CLK] disconnect
}

# Hardened blocks on clk (the slices, at the top) are taken off as well. The builder balanced the register tree
# against them with delay buffers, up to 160 ps late at the top. The top's clock branches hang them on the built
# tree.
set clock_net [[$block findBTerm clk] getNet]
set block_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
    lappend block_pins $iterm
    $iterm disconnect
  }
}
puts "Tree: [llength $block_pins] hardened block pins taken off clk"

# At the top the lockup latches on clk stand along the spine by the slices' scan ports, away from the top's
# registers. The builder gave them leaves of their own over wires of up to 75 um, 60 to 80 ps after the
# registers' mean at SS and 65 ps of clock slew at TT. They are taken off here, and the top's clock branches hang
# them on the built tree.
set ::loose_latches {}
if {$::env(LEVEL) eq "top"} {
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
      lappend ::loose_latches $iterm
      $iterm disconnect
    }
  }
  puts "Tree: [llength $::loose_latches] lockup latches taken off clk"

  # A lockup latch after a register behind a bank's clock gate is on that gate's clock. At a chain's end it
  # stands by the slices' scan ports, far from the bank, where the builder would hang it on one of the bank's
  # leaves. These latches are taken off too and hang on clk like the others. In shift the gate passes every
  # edge, so the latch still opens after its launching flop, and outside test mode the chain's output is held low.
  set gated_latches {}
  foreach iterm [$clock_net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    foreach load [$gated_net getITerms] {
      if {[$load isInputSignal] && [string match DLL* [[[$load getInst] getMaster] getName]]} {
        lappend gated_latches $load
      }
    }
  }
  foreach iterm $gated_latches {
    puts "Tree: lockup latch [[$iterm getInst] getName] taken off [[$iterm getNet] getName]"
    lappend ::loose_latches $iterm
    $iterm disconnect
  }
}

# Lone registers
# The builder scales the box of a net's registers to a unit square and clusters them within a diameter counted in
# the box's shorter side, so on the spine (470 by 50 um) a cluster may reach 40 um along it but only 4 um across.
# A register with no other register of its net within that reach, measured the builder's way, can only be a cluster
# of one, which the builder hangs on a branch net without a leaf buffer, one level early and wherever that net's
# buffer stands. With the counters and the MBIST status behind clock gates, u_result_stage0.near_valid came out
# 100 um from its driver that way, and a ring master register 48 um. Taking one register off can leave another alone,
# so the search repeats until none is left.
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [get_property [get_pins [$iterm getName]] is_register_clock]} {
      set box [$iterm getBBox]
      lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $pins
}

proc pin_box {pins} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  return [list [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}] \
    [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
}

# The diameter allows 40 um along the longer side of the box of clk's registers (4 on 1.4's spine).
proc cluster_diameter {pins} {
  lassign [pin_box $pins] width height
  return [expr {max(1, int(40.0 * min($width, $height) / max($width, $height)))}]
}

proc lone_registers {pins diameter} {
  set lone {}
  while {[llength $pins] > 1} {
    lassign [pin_box $pins] width height
    set reach [expr {double($diameter) * [[ord::get_db_block] getDbUnitsPerMicron] / min($width, $height)}]
    set reach_x [expr {$reach * $width}]
    set sorted [lsort -real -index 1 $pins]
    set found {}
    for {set i 0} {$i < [llength $sorted]} {incr i} {
      lassign [lindex $sorted $i] iterm x y
      set alone 1
      foreach step {-1 1} {
        for {set j [expr {$i + $step}]} {$j >= 0 && $j < [llength $sorted]} {incr j $step} {
          lassign [lindex $sorted $j] - other_x other_y
          if {abs($other_x - $x) > $reach_x} {
            break
          }
          if {abs($other_x - $x) / double($width) + abs($other_y - $y) / double($height) <= $reach} {
            set alone 0
            break
          }
        }
        if {!$alone} {
          break
        }
      }
      if {$alone} {
        lappend found $iterm
      }
    }
    if {[llength $found] == 0} {
      break
    }
    lappend lone {*}$found
    set remaining {}
    foreach pin $pins {
      if {[lindex $pin 0] ni $found} {
        lappend remaining $pin
      }
    }
    set pins $remaining
  }
  return $lone
}

# Lone registers of clk are taken off too, and the top's clock branches hang them like the latches.
set ::loose_registers {}
set cluster_options {}
if {$::env(LEVEL) eq "top"} {
  set clock_registers [register_pins $clock_net]
  set diameter [cluster_diameter $clock_registers]
  foreach iterm [lone_registers $clock_registers $diameter] {
    lappend ::loose_registers $iterm
    $iterm disconnect
  }
  puts "Tree: [llength $::loose_registers] lone registers taken off clk: [lmap iterm $::loose_registers {$iterm getName}]"
}

# Register banks' clock gates behind a buffer of their own
# The builder puts every clock gate on clk, like the test clock mux's clk input, on a macro tree of its own ahead of
# the register tree, and then balances the registers behind each gate, behind the mux and on the register tree
# with delay buffers against the latest of them. With the 65 gates of the counters and the MBIST status there, the
# mux's input hung three levels down that macro tree, the mux's branch came out latest, and the builder put 95
# delay buffers ahead of the register tree and the gates: the core registers came out at 812 ps at SS, against
# 518 ps for the same step on release 1.4's top.
# The gates therefore hang on a net of their own behind one buffer beside the clk port, so that clk's macro tree
# holds only that buffer and the mux, and the builder balances each gate's registers with the register tree.
set gate_buffer ""
if {$::env(LEVEL) eq "top"} {
  set gate_pins {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_pins $iterm
    }
  }
  if {[llength $gate_pins] > 0} {
    set gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clk_gates_buffer]
    set gate_net [odb::dbNet_create $block clk_gates]
    $gate_net setSigType CLOCK
    [$gate_buffer findITerm A] connect $clock_net
    foreach iterm $gate_pins {
      $iterm disconnect
      $iterm connect $gate_net
    }
    [$gate_buffer findITerm Y] connect $gate_net
    set port_box [[$block findBTerm clk] getBBox]
    $gate_buffer setLocation [expr {[$port_box xMax] + 3 * [$block getDbUnitsPerMicron]}] [$port_box yMin]
    $gate_buffer setPlacementStatus PLACED
    detailed_placement
  }
  puts "Tree: [llength $gate_pins] register bank clock gates behind clk_gates_buffer"
}

# Sinks behind the test clock mux
# The builder makes the slices' ring_clk pins a macro tree of their own without clustering, which put four pins on
# one branch net up to 125 um from its buffer (220 ps of clock slew at SS on placement estimates), and it hangs a
# cluster of one sink on a branch net without a buffer, as it did the lockup latch scan_lockup_1 47 um away. So
# the two slices that face each other across the spine share a buffer midway between their ring_clk pins, and
# each lockup latch and each lone register on the mux's net gets a buffer beside it, before the tree is built.
if {$::env(LEVEL) eq "top"} {
  set mux_net ""
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm ring_clk]
    if {$mux_net eq ""} {
      set mux_net [$pin getNet]
    } elseif {[$pin getNet] ne $mux_net} {
      error "the slices' ring_clk pins are not on one net"
    }
    set box [$pin getBBox]
    dict lappend groups [expr {([$box xMin] + [$box xMax]) / 2}] $pin
  }
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal] && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend groups [[$iterm getInst] getName] $iterm
    }
  }
  set ring_registers [lmap pin [register_pins $mux_net] {
    set master [[[lindex $pin 0] getInst] getMaster]
    if {[$master isBlock] || [string match DLL* [$master getName]]} {
      continue
    }
    set pin
  }]
  set lone_ring_registers [lone_registers $ring_registers $diameter]
  foreach iterm $lone_ring_registers {
    dict lappend groups [[$iterm getInst] getName] $iterm
  }
  puts "Tree: [llength $lone_ring_registers] lone registers behind the test clock mux: [lmap iterm $lone_ring_registers {$iterm getName}]"
  set ring_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set buffered_nets {}
  foreach pins [dict values $groups] {
    set xs {}
    set ys {}
    foreach pin $pins {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set name [join [lmap pin $pins {[$pin getInst] getName}] _]_ring_clk_buffer
    set buffer [odb::dbInst_create $block $ring_buffer_master $name]
    set buffered_net [odb::dbNet_create $block ${name}_out]
    $buffered_net setSigType CLOCK
    lappend buffered_nets ${name}_out
    [$buffer findITerm A] connect $mux_net
    foreach pin $pins {
      $pin disconnect
      $pin connect $buffered_net
    }
    [$buffer findITerm Y] connect $buffered_net
    $buffer setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $buffer setPlacementStatus PLACED
  }
  puts "Tree: [dict size $groups] buffers for the sinks behind the test clock mux"
  detailed_placement

  # The builder would put a tree of two more buffers under each of these buffers.
  set_cts_config -skip_nets $buffered_nets

  # The mux's output cell (an AO21x1) drove the long wires to the roots of the builder's trees behind it, 22 fF,
  # with 167 ps of delay and 311 ps of slew at SS, where release 1.4's layout had a repair buffer beside it, and the
  # builder then balanced every other register about 100 ps later against that branch. A buffer at the centre of the
  # mux's loads drives them all, and the mux's output cell stands beside it, where the builder's gate cloning put it
  # on release 1.4. With the buffer there the cloning left the cell by the ring_clk port, and the cell drove the
  # 175 um wire to the buffer through four repair buffers.
  set xs {}
  set ys {}
  set mux_loads {}
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend mux_loads $iterm
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set mux_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] ring_clock_mux_buffer]
  set mux_buffered_net [odb::dbNet_create $block ring_clock_mux_out]
  $mux_buffered_net setSigType CLOCK
  [$mux_buffer findITerm A] connect $mux_net
  foreach iterm $mux_loads {
    $iterm disconnect
    $iterm connect $mux_buffered_net
  }
  [$mux_buffer findITerm Y] connect $mux_buffered_net
  set mux_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set mux_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $mux_buffer setLocation $mux_x $mux_y
  $mux_buffer setPlacementStatus PLACED
  [[$mux_net getFirstOutput] getInst] setLocation $mux_x $mux_y
  detailed_placement

  # Sink clusters of at most 12 registers within the diameter above. Under the default clustering by buffer
  # capacity, which limits no cluster's spread, one leaf of 1.4's tree drove two registers 204 um apart.
  set clock_registers [register_pins $clock_net]
  set xs [lmap pin $clock_registers {lindex $pin 1}]
  lassign [pin_box $clock_registers] width height
  set cluster_options [list -sink_clustering_size 12 -sink_clustering_max_diameter $diameter]
  puts [format "Tree: clk registers in a box of %.1f by %.1f um, sink clusters of 12 within diameter %d" \
    [expr {$width / 1000.0}] [expr {$height / 1000.0}] $diameter]

  # Share of the sinks that each branch of the H-tree may take
  # At every branch point the builder splits the clusters between two branches, and by default neither may take
  # more than 60% of them. On 1.4's spine 65% of clk's registers lie west of the box's centre, so the split at the
  # root sent the east end of the west group to the east branch: leaf buffers 100 to 121 um from their level 5
  # buffer, 30 ps late at SS. The limit is therefore set 5 points above the larger side's share of the registers.
  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set west [llength [lsearch -all -exact [lmap x $xs {expr {$x < $centre}}] 1]]
  set larger_share [expr {max($west, [llength $xs] - $west) / double([llength $xs])}]
  set branch_share [format %.2f [expr {max(0.6, $larger_share + 0.05)}]]
  lappend cluster_options -clustering_unbalance_ratio $branch_share
  puts [format "Tree: %.1f%% of the clk registers on the larger side of the box's centre, branch share up to %s" \
    [expr {100.0 * $larger_share}] $branch_share]

  # The tree is built with test_mode high, where the test clock mux passes clk, so that the builder times the
  # registers behind the mux from clk and balances them with the core registers. With the functional case analysis
  # it found no clk path behind the mux, counted those registers at 0 ps and delayed them by 19 buffers, 560 ps
  # after the core registers in shift at SS. Scan enable stays low as the SDC holds it: the mux selects on
  # test_mode alone, and with scan_en high at the register banks' clock gates the timer passes no rising edge
  # through the kit ICG, so the builder would find no clk path to the gated registers either. In shift the gate
  # passes the clock over the same CLK to GCLK arc, so their latency is the same as with scan_en low.
  set_case_analysis 1 [get_ports test_mode]

  # The mux's own nets, from its clk gate to its output, are signal nets until they are marked, and the
  # estimates give them the signal wire. The clock branches then put the registers behind the mux 26 ps later in
  # shift at SS than the same layout read once the stage had marked the nets, so they are marked before the build.
  mark_clock_nets
}

# Clock buffers are LVT, as the flops are, so the tree adds no SLVT cell. No dummy loads are added.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$cluster_options

if {$::env(LEVEL) eq "top"} {
  set_case_analysis 0 [get_ports test_mode]
}

# Only leaf buffers of the ungated tree take an SRAM gate, never one behind a register bank's gate.
set ungated_nets [dict create]
set pending [list $clock_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set ungated_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

set leaf_buffers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || ![dict exists $ungated_nets [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [lsearch -exact $leaf_buffers [$driver getInst]] < 0} {
    lappend leaf_buffers [$driver getInst]
  }
}
foreach gate $clock_gates {
  lassign [$gate getLocation] gate_x gate_y
  set nearest ""
  set nearest_distance inf
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set tap_net [[$nearest findITerm A] getNet]
  set upper [$tap_net getFirstOutput]
  if {$upper ne "NULL"} {
    set tap_net [[[$upper getInst] findITerm A] getNet]
  }
  [$gate findITerm CLK] connect $tap_net
}
detailed_placement

# The level's own branches on the built tree
if {$::env(CLOCK_BRANCHES) ne ""} {
  source $::env(CLOCK_BRANCHES)
}
foreach iterm [concat $::loose_latches $::loose_registers] {
  if {[$iterm getNet] eq "NULL"} {
    error "clock pin [$iterm getName] was left off the tree"
  }
}
foreach iterm $block_pins {
  if {[$iterm getNet] eq "NULL"} {
    error "hardened block pin [$iterm getName] was left off the tree"
  }
}
source $::env(FLOW_DIR)/check_clock_leaves.tcl

# Constraints with the built tree, read once its wires are estimated (see global_route.tcl)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
# Every net on a clock's path gets its clock mark here, ahead of the repairs and the router (flow/libraries.tcl).
mark_clock_nets
report_worst_slack -max
report_worst_slack -min

# Setup, then hold, at SS and FF together
repair_timing -setup -setup_margin 0

# Scan enable is freed for hold repair, so the shift paths between neighbouring flops are repaired as well.
# Their setup is not judged at the functional period, since the chains shift at 10 ns.
unset_case_analysis [get_ports scan_en]

# Hold buffers are the RVT delay cells, which the kit's restriction on weak cells would otherwise bar. They give
# several times a buffer's delay for its area, and keep hold repair off the SLVT count.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] 1
}

# A few picoseconds over the SDC's hold uncertainty cover the gap between placement estimates and extraction.
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

# Hold buffers on the header inputs cost those paths up to 60 ps at SS. Setup is repaired again by sizing,
# with buffer removal off so that the hold buffers stay.
repair_timing -setup -setup_margin 0 -skip_buffer_removal

# Threshold flavour and size recovery off the critical paths
# repair_timing -recover_power takes no setup margin, so the setup uncertainty is raised by the margin for the step.
# The margin is global route's own 10 ps of setup repair and about 60 ps, since most of the locator's paths lose 40 to
# 70 ps from the placement estimate to global-route wires.
set recover_margin 70
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}
# SLVT is barred, or the step takes a smaller SLVT cell for an LVT one.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
set_clock_uncertainty -setup [expr {25 + $recover_margin}] [all_clocks]
repair_timing -recover_power 100
# Back to the SDC's own setup uncertainty, which is the same at both levels
set_clock_uncertainty -setup 25 [all_clocks]
unset_dont_use $slvt_cells
set_dont_use $dont_use

# Registers keep their cells, since the step took the reset synchronizers to RVT.
foreach inst [$block getInsts] {
  set master [dict get $masters_before [$inst getName]]
  if {[$inst getMaster] ne $master && [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
    replace_cell [$inst getName] [$master getName]
  }
}

# Each move is judged on its own path, and set_max_delay paths carry no uncertainty, so every changed cell on a path
# that ends under the margin is put back.
set put_back 0
for {set pass 0} {$pass < 20} {incr pass} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -slack_max $recover_margin -group_path_count 100000 \
      -endpoint_path_count 1] {
    foreach point [[$path path] pins] {
      set pin [sta::sta_to_db_pin $point]
      if {$pin eq "NULL" || ![$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [dict get $masters_before [$inst getName]]
      if {[$inst getMaster] ne $master} {
        replace_cell [$inst getName] [$master getName]
        incr changed
      }
    }
  }
  incr put_back $changed
  if {$changed == 0} {
    break
  }
}
set recovered 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne [dict get $masters_before [$inst getName]]} {
    incr recovered
  }
}
puts "Recovery: $recovered cells slower or smaller, $put_back put back under the $recover_margin ps margin"

detailed_placement
check_placement -verbose
global_connect
write_db $out/cts.odb

# Clocked timing at each corner
estimate_parasitics -placement
set report $out/cts_timing.rpt
set fh [open $report w]

set hold_count 0
set hold_area 0.0
set cell_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
  if {![dict exists $insts_before [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $fh [format "cells %d, area %.1f um2" $cell_count $cell_area]
puts $fh [format "hold buffers %d, %.1f um2, %.2f%% of cell area" $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts $fh [format "SLVT cells %d, %.2f%%" $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]

# Clock tree cells, and the worst clock pin slew over both corners
set tree_count 0
set tree_area 0.0
set worst_slew {0.0 none}
foreach net [sta::find_all_clk_nets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    set master [[$driver getInst] getMaster]
    incr tree_count
    set tree_area [expr {$tree_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [$iterm getName]]
      if {[get_property $pin is_register_clock]} {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > [lindex $worst_slew 0]} {
          set worst_slew [list $slew [$iterm getName]]
        }
      }
    }
  }
}
puts $fh [format "clock tree buffers %d, %.1f um2" $tree_count $tree_area]
puts $fh [format "worst clock pin slew %.1f ps at %s" {*}$worst_slew]

# Insertion delay at the registers is the late arrival of the capture clock in each hold check, derate included.
foreach corner $corners {
  set setup_worst [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
  set hold_worst [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
  set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e12}]
  puts $fh [format "%s setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps" $corner $setup_worst $tns $hold_worst]

  foreach clock {clk ring_clk} {
    set ends [find_timing_paths -path_delay min -scenes $corner -to [all_registers -clock $clock -data_pins] \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach kind {flop sram} {
      set latencies($kind) {}
    }
    foreach end $ends {
      set kind flop
      if {[[[[sta::sta_to_db_pin [$end pin]] getInst] getMaster] isBlock]} {
        set kind sram
      }
      lappend latencies($kind) [expr {[$end target_clk_delay] * 1e12}]
    }
    foreach kind {flop sram} {
      set values [lsort -real $latencies($kind)]
      if {[llength $values] == 0} {
        continue
      }
      set minimum [lindex $values 0]
      set maximum [lindex $values end]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $fh [format "%s %s %s insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps (%d paths)" \
        $corner $clock $kind $minimum $mean $maximum [expr {$maximum - $minimum}] [llength $values]]
    }
  }
}
puts $fh ""
close $fh

# Worst paths and electrical checks
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap fanout} >> $report
  report_checks -path_delay max -scenes $corner -group_path_count 20 -sort_by_slack -format end >> $report
  report_checks -path_delay min -scenes $corner -format full_clock_expanded >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 20 -sort_by_slack -format end >> $report
  report_clock_latency -scenes $corner >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
