# Hold repair for scan capture between the core and ring trees
source $::env(FLOW_DIR)/libraries.tcl

set out $::env(OUT_DIR)
read_db $out/cts.odb
set_dont_use $dont_use

# The capture SDC is read in a session of its own, since the functional one bounds the same crossings with
# false hold paths that a second read_sdc would not take away.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [string map {_func.sdc _capture.sdc} $::env(SDC)]

set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells

# The largest lag of ring_clk is the worst case for hold into the ring registers, and none the worst out of them.
set lags {none}
if {[info exists ring_clk_lag]} {
  set lags [list $ring_clk_lag 0.0]
}
foreach lag $lags {
  if {$lag ne "none"} {
    set_clock_latency -source $lag [get_clocks ring_clk]
  }
  puts "Capture lag $lag ps"
  report_worst_slack -min
  repair_timing -hold -hold_margin 5
  report_worst_slack -min
}

detailed_placement
check_placement -verbose
global_connect
write_db $out/capture.odb
