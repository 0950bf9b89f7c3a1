# Worst setup and hold of one view (flat, top or slice) in one mode at one corner, in sta
set view $::env(CHECK_VIEW)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set tag "$view $mode $corner"

proc fail {message} {
  puts "flat_timing $::tag: FAIL, $message"
  exit 1
}

proc need {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  return $file
}

# Kit views of the corner, and the typical-only SRAM views for both corners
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

# Netlists: the top instantiates sre_slice eight times, from the slice's own netlist when flat
set spef_wanted [expr {$::env(CHECK_SPEF) ne "none"}]
switch -- $view {
  flat {
    read_verilog [need $::env(CHECK_TOP_NETLIST)]
    read_verilog [need $::env(CHECK_SLICE_NETLIST)]
    link_design sre_top
  }
  top {
    read_liberty [need [string map [list CORNER $corner] $::env(CHECK_SLICE_LIB)]]
    read_verilog [need $::env(CHECK_TOP_NETLIST)]
    link_design sre_top
  }
  slice {
    read_verilog [need $::env(CHECK_SLICE_NETLIST)]
    link_design sre_slice
  }
  default {
    fail "unknown view"
  }
}
set slices [get_cells -quiet -filter "ref_name == sre_slice" *]
if {$view ne "slice" && [llength $slices] != 8} {
  fail "the top holds [llength $slices] instances of sre_slice, not 8"
}

# Parasitics of each level, the slice's under the path of every copy
if {$spef_wanted} {
  set slice_spef [string map [list CORNER [string toupper $corner]] $::env(CHECK_SLICE_SPEF)]
  set top_spef [string map [list CORNER [string toupper $corner]] $::env(CHECK_TOP_SPEF)]
  if {$view eq "slice"} {
    read_spef [need $slice_spef]
  } else {
    read_spef [need $top_spef]
  }
  if {$view eq "flat"} {
    foreach slice $slices {
      read_spef -path [get_full_name $slice] [need $slice_spef]
    }
  }
  set parasitics SPEF
} else {
  set parasitics "no parasitics"
}

# Constraints of the level with the built tree
set ::clock_tree_built 1
if {$view eq "slice"} {
  read_sdc [need [string map [list MODE $mode] $::env(CHECK_SLICE_SDC)]]
} else {
  read_sdc [need [string map [list MODE $mode] $::env(CHECK_TOP_SDC)]]
}

# The slice's SDC derates its typical-only SRAMs twice as much as the cells. The top's SDC has no SRAM of its own,
# so the flat view gives the macros inside the slices the same derate here.
if {$view eq "flat"} {
  set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
  set_timing_derate -early -cell_check 1.10 $srams
  set_timing_derate -late -cell_check 1.10 $srams
}

# Worst paths
set result {}
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    fail "no $kind path found"
  }
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "%s %s: worst %.1f ps at %s" $tag $kind $slack $endpoint]
  lappend result [format %.1f $slack] $endpoint
}
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# Worst path from each slice's header ports in func
if {$view ne "slice" && $mode eq "func"} {
  for {set index 0} {$index < 8} {incr index} {
    set ports [get_ports [list hdr${index}_valid hdr${index}_first hdr${index}_last hdr${index}_data* hdr${index}_tag*]]
    set figures {}
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -from $ports -path_delay $delay -sort_by_slack] 0]
      if {$path eq ""} {
        fail "no $kind path from hdr${index}"
      }
      lappend figures [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
    }
    puts [format "%s header %d: setup %.1f ps from %s to %s, hold %.1f ps from %s to %s" $tag $index {*}$figures]
  }
}

set handle [open $::env(CHECK_RESULT) w]
puts $handle [list $view $mode $corner {*}$result $parasitics]
close $handle

# Only the flat view is judged here. Each level's own slack is sign-off's.
if {$view eq "flat"} {
  lassign $result setup - hold
  set figure "flat_timing $tag: setup $setup ps, hold $hold ps ($parasitics)"
  if {$setup < 0 || $hold < 0} {
    puts "$figure FAIL, negative slack"
    exit 1
  }
  puts "$figure pass"
}
