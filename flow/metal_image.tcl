# Picture of a metal revision's routed level with the spare cells that its change uses selected
# The selection needs the GUI, so make runs this script with -gui on the offscreen display.
set out $::env(OUT_DIR)
read_db $out/final.odb

set handle [open $::env(ECO_EDITS)]
set used {}
foreach line [split [read $handle] \n] {
  if {[regexp {^spare_gate (\S+) } $line -> name]} {
    lappend used $name
  }
}
close $handle
if {[llength $used] == 0} {
  error "no spare_gate in $::env(ECO_EDITS)"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set selected 0
set box {}
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in $out/final.odb"
  }
  incr selected [gui::select Inst $name "" "" 0 0]
  set bounds [$inst getBBox]
  set corners [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
  if {$box eq ""} {
    set box $corners
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
      [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
  }
}
if {$selected != [llength $used]} {
  error "selected $selected of [llength $used] used spare cells"
}

# The used cells and 15 um about them, with the wires above M1 hidden so that the cells show
set margin 15.0
set area [list [expr {[lindex $box 0] / $dbu - $margin}] [expr {[lindex $box 1] / $dbu - $margin}] \
  [expr {[lindex $box 2] / $dbu + $margin}] [expr {[lindex $box 3] / $dbu + $margin}]]
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -area $area -width 1200 $out/used_spares.png
puts [format "Image: %d used spare cells selected in used_spares.png, area %.1f %.1f %.1f %.1f um" $selected {*}$area]
