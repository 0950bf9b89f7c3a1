# Parasitics of the routed layout
# Extraction reorders the wires of the database it reads, and drops the router's patches with them, so it
# runs in a session of its own whose database is never written.
source $::env(FLOW_DIR)/libraries.tcl

set out $::env(OUT_DIR)
# The routed layout, or the one that EXTRACT names (its SPEF takes the same name)
set name routed
if {[info exists ::env(EXTRACT)]} {
  set name $::env(EXTRACT)
}
read_db $out/$name.odb

# The tech LEF has no cut resistance, so the platform's via values (setRC.tcl) go into the technology first.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$name.spef
