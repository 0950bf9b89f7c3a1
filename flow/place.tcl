# Global placement, timing-driven, with repair
source $::env(FLOW_DIR)/libraries.tcl

set out $::env(OUT_DIR)
read_db $out/taps.odb
set_dont_use $dont_use
read_sdc $::env(SDC)

# Scan enable stays free in the flow, so its net is buffered and shift paths are repaired too.
# Test mode keeps the SDC's value, because at the top it switches the ring clocks to the core clock.
unset_case_analysis [get_ports scan_en]

# Clocks are ideal until the tree is built. Clock wires are estimated on M5.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Output register bank
# The result stage's east registers are fenced into the band east of the slices, beside the result pins, so that
# the output budget covers only a short wire. Left free, the placer drew them up to 245 um west along the spine.
# The fence leaves 5 um at the die edge and the band's north and south ends for the port and clock buffers, which
# join no group.
if {$::env(LEVEL) eq "top"} {
  set block [ord::get_db_block]
  set slice_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sre_slice"} {
      continue
    }
    $inst getBBox
  }]
  set slices_east [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]
  set half [expr {[[$block getDieArea] yMax] / 2}]
  set spine_south [tcl::mathfunc::max {*}[lmap box $slice_boxes {if {[$box yMax] > $half} continue; $box yMax}]]
  set spine_north [tcl::mathfunc::min {*}[lmap box $slice_boxes {if {[$box yMin] < $half} continue; $box yMin}]]
  set dbu [$block getDbUnitsPerMicron]
  set bank_west [expr {$slices_east + 2 * $dbu}]
  set bank_east [expr {[[$block getCoreArea] xMax] - 5 * $dbu}]
  set region [odb::dbRegion_create $block output_bank]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $bank_west $spine_south $bank_east $spine_north
  set group [odb::dbGroup_create $region output_bank]
  set bank_count 0
  foreach inst [$block getInsts] {
    if {[string match {res[0-7]_*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      $group addInst $inst
      incr bank_count
    }
  }
  puts [format "Output bank: %d registers in %.1f..%.1f x %.1f..%.1f um" $bank_count \
    [expr {$bank_west / double($dbu)}] [expr {$bank_east / double($dbu)}] \
    [expr {$spine_south / double($dbu)}] [expr {$spine_north / double($dbu)}]]
  if {$bank_count != 8 * 81} {
    error "expected 648 output registers, found $bank_count"
  }
}

# Pins by connectivity, from a placement that ignores them
remove_buffers
global_placement -skip_io -density 0.60
source $::env(PINS)

buffer_ports

# At the top, routability-driven spreading stalled near 45% overflow with the port buffers in the thin edge bands.
set routability {-routability_driven}
if {$::env(LEVEL) eq "top"} {
  set routability {}
}
global_placement -timing_driven {*}$routability -density 0.60

# Output port buffers beside their pins
# The placer drew some output port buffers far from their pins (scan_out[8] at the top: 76 um), which left the
# port a long wire behind its last cell, with 115 ps of slew at SS. Each one more than 10 um away is moved to
# its pin, and repair then buffers the net ahead of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set box [$buffer getBBox]
  if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > 10 * $dbu} {
    $buffer setLocation $x $y
    incr moved
  }
}
puts "Port buffers: $moved output buffers moved to their pins"
estimate_parasitics -placement

# Electrical and setup repair at the slow corner
# Test mode is freed for the electrical repair alone, because the nets behind the reset bypass and the clock
# muxes are constant under its case analysis and would otherwise stay unbuffered.
# The flow's own fanout bound for repair_design (not a sign-off limit): estimates take each layer's average
# resistance, and on the second slice one 127-load net read 30 fF at global route, as extracted, but 454 ps
# of slew once routed on thin layers, 134 ps over the limit.
set_max_fanout 32 [current_design]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
# Buffers from repair get their supplies
global_connect
write_db $out/global_place.odb
