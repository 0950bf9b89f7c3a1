# Constraint coverage on the placed level
source $::env(FLOW_DIR)/libraries.tcl

set out $::env(OUT_DIR)
read_db $::env(CHECK_DB)
read_sdc $::env(SDC)

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
puts $report

if {[string trim $report] ne ""} {
  puts "check_constraints: timing setup is not clean"
  exit 1
}
puts "check_constraints: clean"
