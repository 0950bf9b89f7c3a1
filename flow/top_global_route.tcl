# Global route of the top: the common stage, then a second hold repair with plain buffers
source $::env(FLOW_DIR)/global_route.tcl

# The east slices' header inputs came out of the common stage up to 17.8 ps short of hold at FF (commit
# 93dbeb4). The HB delay cells add about 2.5 times as much delay at SS as at FF, so a repair with them was
# refused (with -allow_setup_violations it took one of these paths from +94 to -18 ps of setup at SS). The
# delay cells are barred again by now, and plain buffers mended every endpoint on the same global route with
# +31 ps of setup left on those paths.
# Paths into the slices' ring domains are repaired to 20 ps more, by hold uncertainty on the slices' ring_clk
# pins. Flat timing at FF found slice 0's ring registers 75 ps after the ring master's, later than the slice's
# view tells the top, and a master to mailbox path 10 ps short of hold. The same uncertainty on the whole ring
# clock took 772 buffers, most on scan hops inside the ring master.
set_clock_uncertainty -hold 28 [get_pins u_slice*/ring_clk]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
set_clock_uncertainty -hold 8 [get_pins u_slice*/ring_clk]
route_incremental $out/congestion_repair_hold.rpt

check_placement -verbose
global_connect
check_net_marks $marks_before "global route"
write_db $out/global_route.odb

# Timing on global-route parasitics
estimate_parasitics -global_routing
set report $out/global_route_timing.rpt
set fh [open $report w]
foreach corner $corners {
  set setup_worst [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
  set hold_worst [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
  set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e12}]
  puts $fh [format "%s setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps" $corner $setup_worst $tns $hold_worst]
}
close $fh
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap fanout} >> $report
  report_checks -path_delay max -scenes $corner -group_path_count 20 -sort_by_slack -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 20 -sort_by_slack -format end >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
