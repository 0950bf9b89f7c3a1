# Spare cells for metal-only changes, placed in clusters beside the units that they serve
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells of one cluster, with the tie that holds their inputs
# Each tie drives fewer than the flow's fanout bound of 32 pins, so that repair leaves its net alone.
set cluster_cells {
  inverter INVx1 3 low
  nand NAND2x1 3 high
  nor NOR2x1 3 low
  and_or_invert AOI22x1 2 high
  or_and_invert OAI22x1 2 low
  xor XOR2x1 1 high
  xnor XNOR2x1 1 low
  and_or AO22x1 1 high
  buffer BUFx2 2 low
  flop SDFHx1 2 low
}

# Clusters by level: a name, the registers of the unit, and how many clusters share them
if {$::env(LEVEL) eq "slice"} {
  set clusters {
    header {u_parser.*} 2
    parser {outer_destination* slot_*} 2
    locator {u_locator_match.*} 2
    sid_table {sid_carry* sid_function* sid_behavior* sid_punt*} 1
    vrf_table {root_*} 1
    trie {u_trie.u_level*} 3
    formatter {res_data*} 1
  }
} else {
  set clusters {}
  for {set slice 0} {$slice < 8} {incr slice} {
    lappend clusters result_stage$slice [list u_result_stage$slice.near_*] 1
  }
  lappend clusters counters {u_counters.*} 2
}

# Spare flops join the scan chains and the core clock tree like every other register. They are not dont_touch,
# because the tree builder stops on a dont_touch sink (ODB-0370).
set clock_net [[$block findBTerm clk] getNet]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_cell {name master location} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "spare $name ($master) was not created"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

set kept {}
set spare_count 0
set tie_count 0
set flop_count 0
set record [open $::env(OUT_DIR)/spares.txt w]
puts $record "# cluster x_um y_um cells flops anchor"
foreach {unit patterns count} $clusters {
  # Registers of the unit in scan flops, ordered along its longer side
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers [list $inst {*}[center $inst]]
        break
      }
    }
  }
  if {[llength $registers] < $count} {
    error "spares: $unit has [llength $registers] registers matching $patterns"
  }
  set xs [lmap register $registers {lindex $register 1}]
  set ys [lmap register $registers {lindex $register 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set registers [lsort -integer -index [expr {$spread_x > $spread_y ? 1 : 2}] $registers]

  # One cluster at the register nearest the middle of each equal share, so that it lies in the unit's own rows
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $registers] / $count}]
    set last [expr {($part + 1) * [llength $registers] / $count - 1}]
    set share [lrange $registers $first $last]
    set middle [expr {[llength $share] / 2}]
    set middle_x [lindex [lsort -integer [lmap register $share {lindex $register 1}]] $middle]
    set middle_y [lindex [lsort -integer [lmap register $share {lindex $register 2}]] $middle]
    set nearest ""
    foreach register $share {
      lassign $register inst x y
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set anchor $inst
      }
    }
    set location [$anchor getLocation]
    set prefix spare_${unit}_$part
    regexp {_ASAP7_75t_(\w+)$} [[$anchor getMaster] getName] -> flop_vt

    set ties {}
    foreach value {low high} master {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R} pin {L H} {
      set tie_cell [spare_cell ${prefix}_tie_$value $master $location]
      set net [odb::dbNet_create $block ${prefix}_tie_${value}_net]
      [$tie_cell findITerm $pin] connect $net
      lappend kept $tie_cell $net
      dict set ties $value $net
      incr tie_count
    }

    set cells 0
    set flops 0
    foreach {kind base number tie} $cluster_cells {
      for {set index 0} {$index < $number} {incr index} {
        set name ${prefix}_${kind}_$index
        if {$kind eq "flop"} {
          # D is tied, SE shares the anchor register's scan enable, and SI takes QN until the chains are
          # stitched.
          set flop [spare_cell $name ${base}_ASAP7_75t_$flop_vt $location]
          [$flop findITerm CLK] connect $clock_net
          [$flop findITerm D] connect [dict get $ties $tie]
          [$flop findITerm SE] connect [[$anchor findITerm SE] getNet]
          set output [odb::dbNet_create $block ${name}_qn]
          [$flop findITerm QN] connect $output
          [$flop findITerm SI] connect $output
          incr flops
        } else {
          set gate [spare_cell $name ${base}_ASAP7_75t_R $location]
          foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect [dict get $ties $tie]
            }
          }
          lappend kept $gate
        }
        incr cells
      }
    }
    incr spare_count $cells
    incr flop_count $flops
    lassign $location x y
    puts $record [format "%s %.2f %.2f %d %d %s" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      $cells $flops [$anchor getName]]
  }
}
close $record

# Ties, their nets and the gates are kept from removal, sizing and buffering. Supplies go first, since
# global_connect skips a dont_touch cell (ODB-0383).
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}

puts "Spares: $spare_count cells, $flop_count of them flops, in [expr {$tie_count / 2}] clusters with $tie_count tie cells"
