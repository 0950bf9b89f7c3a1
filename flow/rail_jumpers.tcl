# Rail jumpers where the M5 straps stop short of a rail
#
# pdngen drops the M2 to M5 stack on the outermost rail wherever it would land in front of a slice's edge pins,
# and trims the strap back to the rail before. Along the slices' spine edges (VSS) and header edges (VDD, in the
# die's edge bands) the outermost rail then runs up to 48.6 and 59.4 um between stacks on 18 nm M1 and M2 alone,
# and a cell placed in the middle of such a run reads several times the drop of its neighbours. Each run gets an
# M3 jumper to the next rail of its net midway between straps, where that rail has its stacks, so no M5 lands in
# front of a pin.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set rail_pitch [expr {round(0.54 * $dbu)}]
set strap_pitch [expr {round(5.4 * $dbu)}]
set longest_run [expr {2 * $strap_pitch}]
set m3 [$tech findLayer M3]

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc has_stack_near {xs x reach} {
  foreach stack $xs {
    if {abs($stack - $x) <= $reach} { return 1 }
  }
  return 0
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  array unset stacks
  set rails {}
  set straps {}
  set stack_via ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [string match VIA23* [$via getName]]} {
          lassign [box_centre $box] x y
          lappend stacks($y) $x
          set stack_via $via
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$layer eq "M2" && $width > $height} {
        lappend rails [list [lindex [box_centre $box] 1] [$box xMin] [$box xMax]]
      } elseif {$layer eq "M5" && $height > $width} {
        lappend straps [lindex [box_centre $box] 0]
      }
    }
  }
  if {$stack_via eq "" || [llength $rails] == 0 || [llength $straps] == 0} {
    error "Rail jumpers: $net_name has no rails, M5 straps or M2 to M5 stacks"
  }
  set straps [lsort -integer -unique $straps]
  foreach pad [$stack_via getBoxes] {
    if {[[$pad getTechLayer] getName] eq "M3"} {
      set pad_x [$pad xMax]
      set pad_y [$pad yMax]
    }
  }
  foreach y [array names stacks] {
    set stacks($y) [lsort -integer $stacks($y)]
  }

  # Runs longer than two strap pitches between stacks, rail ends included
  set runs 0
  set jumpers 0
  set longest 0
  set wire [odb::dbSWire_create $net ROUTED]
  foreach rail $rails {
    lassign $rail y x_start x_end
    set points [list $x_start]
    if {[info exists stacks($y)]} {
      foreach x $stacks($y) {
        if {$x >= $x_start && $x <= $x_end} { lappend points $x }
      }
    }
    lappend points $x_end
    foreach west [lrange $points 0 end-1] east [lrange $points 1 end] {
      if {$east - $west <= $longest_run} { continue }
      incr runs
      set placed 0
      if {$east - $west > $longest} { set longest [expr {$east - $west}] }
      foreach strap $straps {
        set x [expr {$strap + $strap_pitch / 2}]
        if {$x <= $west + $rail_pitch || $x >= $east - $rail_pitch} { continue }
        set other ""
        foreach neighbour [list [expr {$y - $rail_pitch}] [expr {$y + $rail_pitch}]] {
          if {[info exists stacks($neighbour)] && [has_stack_near $stacks($neighbour) $x [expr {$strap_pitch / 2 + $rail_pitch}]]} {
            set other $neighbour
            break
          }
        }
        if {$other eq ""} { continue }
        set low [expr {min($y, $other)}]
        set high [expr {max($y, $other)}]
        odb::dbSBox_create $wire $m3 [expr {$x - $pad_x}] [expr {$low - $pad_y}] [expr {$x + $pad_x}] [expr {$high + $pad_y}] STRIPE
        odb::dbSBox_create $wire $stack_via $x $y STRIPE
        odb::dbSBox_create $wire $stack_via $x $other STRIPE
        incr jumpers
        incr placed
      }
      puts [format "Rail jumpers: %s rail at y %.3f, %.3f to %.3f um, %d jumpers" $net_name [expr {$y / double($dbu)}] \
        [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] $placed]
    }
  }
  puts [format "Rail jumpers: %s %d runs over %.1f um, longest %.1f um, %d jumpers" $net_name $runs \
    [expr {$longest_run / double($dbu)}] [expr {$longest / double($dbu)}] $jumpers]
}
