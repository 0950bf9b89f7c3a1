# Top floorplan: two rows of four slices about a central spine
source $::env(FLOW_DIR)/libraries.tcl

set out $::env(OUT_DIR)
set design $::env(DESIGN)

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $out/synth.v
link_design $design
set_dont_use $dont_use
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

# Slices by master, in instance order: 0 to 3 north row, 4 to 7 south row, each west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sre_slice"} {
    regexp {(\d+)$} [$inst getName] -> index
    lappend slices [list $index $inst]
  }
}
set slices [lmap pair [lsort -integer -index 0 $slices] {lindex $pair 1}]
if {[llength $slices] != 8} {
  error "expected 8 slices, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Die: the slice rows, a 50 um spine, 4 um bands at the north and south edges, and the plan's 520 um width.
# The width left beside the rows goes one third to the west end and two thirds to the east output bank.
set spine 50.0
set edge_band 4.05
set channel 10.0
set die_width 520.0
set die_height [snap [expr {2 * $slice_height + $spine + 2 * $edge_band}] $row_height]
set rows_width [expr {4 * $slice_width + 3 * $channel}]
set west_band [snap [expr {($die_width - $rows_width) / 3.0}] $site_width]
if {$west_band < $channel} {
  error "slice rows of $rows_width um do not fit the $die_width um die"
}
puts [format "Floorplan: slice %.3f x %.3f um, die %.3f x %.3f um, west band %.3f um" \
  $slice_width $slice_height $die_width $die_height $west_band]

set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# North row faces north unrotated, and the south row is its mirror about the x axis.
foreach inst $slices index {0 1 2 3 4 5 6 7} {
  set x [expr {$west_band + ($index % 4) * ($slice_width + $channel)}]
  if {$index < 4} {
    set y [expr {$die_height - $edge_band - $slice_height}]
    set orient R0
  } else {
    set y $edge_band
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Keep-outs round each slice
set halo 1.0
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $slices {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Routing layers
set tech [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Pins
source $::env(PINS)

write_db $out/floorplan.odb
