# Hold buffers on the routed layout, timed on its extracted wires
# The threshold-voltage swaps of the ECO (flow/eco.tcl) cannot add delay where a path has no cell to slow, such
# as a port input that reaches a slice's header pin through one input buffer, or a scan hop from one register
# to the next. Each endpoint still short of hold at FF gets a buffer in front of its pin, placed beside the
# driver, and only the nets that changed are routed again. The slice passes hold after its ECO and keeps its
# layout as it is.
source $::env(FLOW_DIR)/libraries.tcl

set out $::env(OUT_DIR)
if {$::env(LEVEL) ne "top"} {
  file copy -force $out/eco.odb $out/hold_eco.odb
  puts "Hold ECO: 0 buffers, not run at the $::env(LEVEL) level"
  exit
}

read_db $out/eco.odb
set_dont_use $dont_use
# The VT swaps keep every wire, so the routed layout's extraction still serves.
foreach corner $corners {
  read_spef -corner $corner $out/routed.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set fast [lindex $corners end]
set slow [lindex $corners 0]

proc hold_report {title} {
  global fast slow
  set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $fast -sort_by_slack] 0] slack]
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $slow -sort_by_slack] 0] slack]
  puts [format "Hold ECO: %s, worst hold at %s %.1f ps, worst setup at %s %.1f ps" $title $fast $hold $slow $setup]
}
hold_report "before"

# The endpoints short of the target at FF whose setup at SS leaves room for a buffer there (about 30 ps with
# its wires). The closing run of 81d39dd read 0.5 ps less hold here than sign-off did, so 4 ps is the target.
# A slice pin needs the boundary margin of the ECO's setup swaps (32 ps, flow/eco.tcl) as well, since flat
# timing reads its setup that much worse than the top's view does.
set target 4.0
set setup_room 40.0
set boundary_room 64.0
set buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
# The search's paths are freed by the next timing query, so the endpoints are gathered first.
set found {}
foreach path [find_timing_paths -path_delay min -scenes $fast -slack_max $target -group_path_count 5000 \
    -endpoint_path_count 1 -sort_by_slack] {
  lappend found [get_property $path endpoint] [get_property $path slack]
}
set load_pins {}
set short 0
foreach {pin hold} $found {
  set setup [get_property $pin slack_max]
  set db_pin [sta::sta_to_db_pin $pin]
  set room $setup_room
  if {$db_pin ne "NULL" && [[[$db_pin getInst] getMaster] isBlock]} {
    set room $boundary_room
  }
  if {$setup > $room} {
    lappend load_pins $pin
    set verdict buffered
  } else {
    set verdict "left, setup room under $room ps"
    if {$hold < 0} {
      incr short
    }
  }
  puts [format "Hold ECO: endpoint %s hold %.1f ps setup %.1f ps, %s" [get_full_name $pin] $hold $setup $verdict]
}
puts "Hold ECO: [llength $load_pins] endpoints to buffer, $short short of hold without setup room"

if {[llength $load_pins] == 0} {
  write_db $out/hold_eco.odb
  puts "Hold ECO: 0 buffers"
  exit
}

# Only the new buffers move in legalisation.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}

set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental
set count 0
set touched {}
set new_names {}
foreach pin $load_pins {
  set db_pin [sta::sta_to_db_pin $pin]
  set net [$db_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    lassign [[$db_pin getInst] getLocation] x y
  } else {
    lassign [[$driver getInst] getLocation] x y
  }
  # insert_buffer appends a number to the names given.
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name hold_eco_$count -net_name hold_eco_${count}_net]]
  lappend touched [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
  lappend new_names [$buffer getName]
  incr count
}
# A free site on either side of each buffer
set_placement_padding -instances [get_cells $new_names] -left 1 -right 1
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
# Fill goes back ahead of the router, as in the routing stage (flow/detail_route.tcl).
set fillers {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach vt {R L SL} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# On the read-back routed top the router's incremental run stops on a pin without an access point (DRT-1231),
# on a net that was not touched, and it did so with no edit at all. Every signal wire is taken up and routed
# again from the global route's guides, which finds access points for every pin. The clock nets keep their wires.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "Hold ECO: $unrouted signal nets routed again"
detailed_route -droute_end_iter 20 -output_drc $out/hold_eco_drc.rpt -verbose 1
check_antennas -report_file $out/hold_eco_antennas.rpt
write_db $out/hold_eco.odb
puts "Hold ECO: $count buffers"
