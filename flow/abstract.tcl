# Placed abstract and timing model of the slice, one corner a session
source $::env(FLOW_DIR)/libraries.tcl

set out $::env(OUT_DIR)
set design $::env(DESIGN)
set corner $::env(CORNERS)
read_db $out/placed.odb

# The model is written without the clock drivers, which write_timing_model would count into every arc.
set sre_timing_model 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
