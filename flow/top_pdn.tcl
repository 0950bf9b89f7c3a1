# Top power grid
set_thread_count $::env(NUM_THREADS)

set out $::env(OUT_DIR)
read_db $out/scan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's own rows: M1 and M2 rails, M5 and M6 straps as in the slice.
# M7 straps join the M6 straps. M8 and M9 form a fine mesh, VDD and VSS alternating every 5 um, fed from
# each rail's bumps on a 50 um pitch: 25 um is two and a half strap pitches, so each bump, VDD or VSS, stands
# over a strap of its own rail on both layers. With one 1.6 um strap of each rail every 50 um, sign-off read
# 2.55% of static drop at the slices (func workload, top of commit 72e372d against 1.9%), most of it in the
# long M8, M9 and M7 runs between the bumps and the slices' pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 arrays at pdngen's default pitch break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply pins meet the top's M7 straps.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells sre_slice -orient {R0 MX} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

pdngen

# Rails starved in front of the slices' edge pins
source $::env(FLOW_DIR)/rail_jumpers.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/pdn.odb
