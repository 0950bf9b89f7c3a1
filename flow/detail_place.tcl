# Detailed placement and placed timing at the slow corner
source $::env(FLOW_DIR)/libraries.tcl

set out $::env(OUT_DIR)
read_db $out/global_place.odb
set_dont_use $dont_use
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Spare cells join before legalization
source $::env(FLOW_DIR)/spares.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
# Buffers from repair get their supplies
global_connect
write_db $out/placed.odb

# Placed timing: slow corner, ideal clocks, the SDC's derates and uncertainty
estimate_parasitics -placement
set report $out/placed_timing.rpt
report_checks -scenes ss -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $report
report_checks -scenes ss -path_delay max -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [exec tail -20 $report]
