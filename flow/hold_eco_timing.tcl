# Timing of the layout after the hold ECO and the second swap pass, on the extraction of the buffered layout
source $::env(FLOW_DIR)/libraries.tcl

set out $::env(OUT_DIR)
read_db $out/hold_eco.odb
# The second ECO pass swaps flavours only, so the extraction of the buffered layout still serves.
foreach corner $corners {
  read_spef -corner $corner $out/hold_eco_buffers.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

set report $out/hold_eco_timing.rpt
set fh [open $report w]
foreach corner $corners {
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
  set short [llength [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 5000 \
    -endpoint_path_count 1]]
  puts $fh [format "%s setup WNS %.1f ps, hold worst %.1f ps, %d endpoints short of hold" $corner $setup $hold $short]
}
close $fh
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -sort_by_slack -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 20 -sort_by_slack -format end >> $report
}
