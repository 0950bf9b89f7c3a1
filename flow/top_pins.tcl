# Top pins: each header pin faces its slice pin, results on the east edge, the rest on the west edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer M5
set pin_width 0.024
set pin_depth 0.192

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sre_slice" || ![regexp {(\d+)$} [$inst getName] -> index]} {
    continue
  }
  if {$index < 4} {
    set y [expr {[$die yMax] / double($dbu) - $pin_depth / 2}]
  } else {
    set y [expr {[$die yMin] / double($dbu) + $pin_depth / 2}]
  }
  foreach iterm [$inst getITerms] {
    set slice_pin [[$iterm getMTerm] getName]
    if {![string match hdr_* $slice_pin]} {
      continue
    }
    set port hdr${index}_[string range $slice_pin 4 end]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_depth]
  }
}

set east_pins {}
set west_pins {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[string match hdr* $name]} {
    continue
  }
  if {[string match res* $name]} {
    lappend east_pins $port
  } else {
    lappend west_pins $port
  }
}
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $west_pins -region left:*
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 0.096
