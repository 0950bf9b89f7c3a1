# Port timing of the routed top or of its hand-off timing model at one corner, in sta
set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set tag "$side $corner"
if {[info exists ::env(VIEWS_DERATE_SDC)] && $::env(VIEWS_DERATE_SDC) ne ""} {
  set tag "$side derated $corner"
}

proc fail {message} {
  puts "check_views $::tag: FAIL, $message"
  exit 1
}

proc need {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  return $file
}

# Routed top: kit views of the corner, the slice's pair of models of the corner, the layout netlist and its
# parasitics
if {$side eq "routed"} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set corner_tag [string toupper $corner]
  foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner_tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner_tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner_tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner_tag}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeram7_64x28.lib
  read_liberty -max [need $::env(VIEWS_SLICE_LIB)]
  read_liberty -min [need $::env(VIEWS_SLICE_MIN_LIB)]
  if {[llength [get_lib_cells -quiet */sre_slice]] != 2} {
    fail "$::env(VIEWS_SLICE_LIB) and $::env(VIEWS_SLICE_MIN_LIB) do not both hold a cell sre_slice"
  }
  read_verilog [need $::env(VIEWS_NETLIST)]
  link_design sre_top
  read_spef [need $::env(VIEWS_SPEF)]
}

# Timing model: one instance of it in a wrapper whose ports carry the same names
# The model and its min library are read as a chip's STA reads them, for max and for min analysis. The wrapper is
# written from the model's own pins, so a pin that the model lost fails the link.
if {$side eq "model"} {
  read_liberty -max [need $::env(VIEWS_LIB)]
  set lib_pins [get_lib_pins -quiet */sre_top/*]
  if {![llength $lib_pins]} {
    fail "$::env(VIEWS_LIB) holds no cell sre_top"
  }
  read_liberty -min [need $::env(VIEWS_MIN_LIB)]
  if {[llength [get_lib_cells -quiet */sre_top]] != 2} {
    fail "$::env(VIEWS_MIN_LIB) holds no cell sre_top"
  }
  set buses {}
  foreach pin $lib_pins {
    if {[regexp {^(.*)\[([0-9]+)\]$} [get_name $pin] -> base index]} {
      dict lappend buses $base $index
    }
  }
  set names {}
  set declarations {}
  set connections {}
  foreach pin $lib_pins {
    set name [get_name $pin]
    if {[string match {*\[*} $name]} continue
    lappend names $name
    set range ""
    if {[dict exists $buses $name]} {
      set indices [dict get $buses $name]
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  [get_property $pin direction] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper [file rootname $::env(VIEWS_RESULT)]_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module sre_top_wrapper ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  sre_top u_model (\n[join $connections ,\n]\n  );"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design sre_top_wrapper
}

# Port groups by the clock that they are timed against
# The resets and test_mode are left out: the resets are bounded by exceptions rather than register checks, and
# test_mode only selects the test clock muxes, under case analysis in every mode.
set groups {
  clk {
    input hdr {hdr*_valid hdr*_first hdr*_last hdr*_data[*] hdr*_tag[*]}
    input scan {scan_in[*] scan_en}
    input ring_req {ring_req_valid ring_req_write ring_req_target[*] ring_req_table[*] ring_req_addr[*] ring_req_data[*]}
    output hdr_ready {hdr*_ready}
    output res {res*_valid res*_data[*] res*_tag[*]}
    output scan_out {scan_out[*]}
    output ring_rsp {ring_req_ready ring_rsp_valid ring_rsp_error ring_rsp_data[*]}
  }
  ring_clk {
    input scan {scan_en}
    input ring_req {ring_req_valid ring_req_write ring_req_target[*] ring_req_table[*] ring_req_addr[*] ring_req_data[*]}
    output ring_rsp {ring_req_ready ring_rsp_valid ring_rsp_error ring_rsp_data[*]}
  }
  jtag_tck {
    input jtag {jtag_tms jtag_tdi}
    output jtag_tdo {jtag_tdo}
  }
}
set periods {clk 840.0 ring_clk 10000.0 jtag_tck 40000.0}

set results {}

# Derated routed top, for the gap that the models leave
# VIEWS_DERATE_SDC names the top's constraints, and their set_timing_derate commands are applied as sign-off
# applies them. Clock uncertainty stays out on both sides, because a chip's STA puts its own clock's uncertainty
# on every check that the model's arcs meet, as sign-off did at the top's ports.
if {[info exists ::env(VIEWS_DERATE_SDC)] && $::env(VIEWS_DERATE_SDC) ne ""} {
  if {$side ne "routed"} {
    fail "derates are applied to the routed top only"
  }
  set handle [open [need $::env(VIEWS_DERATE_SDC)]]
  set derates {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      lappend derates [string trim $line]
    }
  }
  close $handle
  if {![llength $derates]} {
    fail "$::env(VIEWS_DERATE_SDC) holds no set_timing_derate"
  }
  foreach derate $derates {
    eval $derate
    lappend results [list derate $derate]
  }
}

# Same conditions as the model was written in: propagated clocks with no driver on the clock ports, the
# constraints' BUFx4 on every other input, no uncertainty, no derate apart from the one above, and the
# constraints' 4 fF on the outputs. Each clock is timed alone with zero port delays, so a port's slack holds only
# its arcs to that clock.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni [dict keys $periods]} {
    lappend data_inputs $port
  }
}
if {$side eq "routed"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
}
set_load 4.0 [all_outputs]

dict for {clock clock_groups} $groups {
  create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
  set_propagated_clock [get_clocks $clock]
  foreach {direction group patterns} $clock_groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
      fail "no port matches $patterns"
    }
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $ports
    } else {
      set_output_delay 0 -clock $clock $ports
    }
  }

  # Worst setup and hold slack at each port
  foreach {direction group patterns} $clock_groups {
    foreach port [get_ports $patterns] {
      set setup [get_property $port slack_max]
      set hold [get_property $port slack_min]
      lappend results [list port $clock $direction $group [get_name $port] $setup $hold]
    }
  }

  # Clock insertion from the clock port to the registers, the slices' own trees included
  with_output_to_variable text "report_clock_latency -include_internal_latency -clocks $clock -digits 3"
  set transition ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
      set transition "$from-$to"
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late] && $transition ne ""} {
      lappend results [list insertion $clock $transition $early $late]
    }
  }
  if {![llength [lsearch -all -index 1 [lsearch -all -inline -index 0 $results insertion] $clock]]} {
    fail "no clock insertion found for $clock"
  }

  foreach {direction group patterns} $clock_groups {
    if {$direction eq "input"} {
      unset_input_delay -clock [get_clocks $clock] [get_ports $patterns]
    } else {
      unset_output_delay -clock [get_clocks $clock] [get_ports $patterns]
    }
  }
  delete_clock [get_clocks $clock]
}

set handle [open $::env(VIEWS_RESULT) w]
puts $handle [join $results \n]
close $handle
puts "check_views $tag: [llength $results] figures"
