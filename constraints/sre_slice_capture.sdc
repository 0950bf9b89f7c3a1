# Slice, scan capture, in ps and fF
source /opt/signoff/sdc.tcl

set clk_period 10000.0

# Clocks
# In capture the top's clock mux feeds clk to the ring_clk pin, so ring_clk is the same clock with the same
# waveform and every crossing between the two trees is an ordinary same-edge path with its setup and hold.
# The top drives the clk pin early by the slice's clk insertion delay (85 to 200 ps at SS) and brings the ring_clk pin
# to its own mean arrival, so ring_clk lags clk by up to 200 ps at the pins. The lag is one figure, not an early and
# late pair, which would also split ring_clk against itself. The capture check times 0 ps as well.
set ring_clk_lag 200.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $clk_period [get_ports ring_clk]
set_clock_latency -source $ring_clk_lag [get_clocks ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays and checks carry twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# Test mode
# Capture holds test_mode high and scan_en low, so the flops load their functional data on the core clock and the
# reset synchronizers pass the pins through.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# Header, on clk
set clk_outside [at_mean_arrival clk]
set header_inputs [get_ports {hdr_valid hdr_first hdr_last hdr_data[*] hdr_tag[*]}]
set_input_delay {*}$clk_outside -max [expr {0.73 * $clk_period}] $header_inputs
set_input_delay {*}$clk_outside -min 0 $header_inputs
set_output_delay {*}$clk_outside -max [expr {0.73 * $clk_period}] [get_ports hdr_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports hdr_ready]

# Result, on clk
set result_outputs [get_ports {res_valid res_data[*] res_tag[*]}]
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $result_outputs
set_output_delay {*}$clk_outside -min 0 $result_outputs

# MBIST, on clk
set bist_inputs [get_ports {bist_en bist_cmd[*] bist_status_shift}]
set_input_delay {*}$clk_outside -max [expr {0.60 * $clk_period}] $bist_inputs
set_input_delay {*}$clk_outside -min 0 $bist_inputs
set_output_delay {*}$clk_outside -max [expr {0.60 * $clk_period}] [get_ports bist_status_out]
set_output_delay {*}$clk_outside -min 0 [get_ports bist_status_out]

# Scan, on clk
set_input_delay {*}$clk_outside -max [expr {0.60 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en test_mode}]
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# Ring, on ring_clk
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max [expr {0.60 * $clk_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.60 * $clk_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# In capture rst_n and ring_rst_n reach the logic resets straight through the bypassed synchronizers, and the
# patterns hold them steady around the capture edge. Bound each to one period, and leave hold untimed as in shift.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
