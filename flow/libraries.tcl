# Kit views, corners and cell restrictions shared by every OpenROAD stage
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $::env(NUM_THREADS)

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x28.lef
lappend lef_files {*}$::env(BLOCK_LEFS)

# Slow and fast corners, or the one that CORNERS names
source $platform/liberty_suppressions.tcl
set corners {ss ff}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {L R SL} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  }

  # The fakeram views are typical only, and serve both corners.
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x28.lib
}

# Hardened blocks, one view per corner
foreach block_lib $::env(BLOCK_LIBS) {
  regexp {_(ss|tt|ff)\.lib$} $block_lib -> corner
  if {$corner in $corners} {
    read_liberty -corner $corner $block_lib
  }
}

# Repair picks no scan flop, clock gate, latch or flop without a scan twin (set_dont_use after linking).
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Net classes
# A net's clock mark decides its routing layers and its wire model in the placement and global-route estimates.
# The global router marks every net that the timer finds on a clock's path, once per session and only as it
# starts: on the closing run of 37b84e3 the top's hold ECO was the first session to start it with the SDC read, and
# it marked ring_clk and the two nets into the test clock mux, which the placement estimate then gave the clock
# wire (107.3 to 78.4 ps on the mux at FF). The tree stage marks them itself (mark_clock_nets), and each later
# stage that routes fails if a net's class changed (check_net_marks).
proc mark_clock_nets {} {
  set marked {}
  # The timer's list holds database nets.
  foreach db_net [sta::find_all_clk_nets] {
    if {[$db_net getSigType] eq "SIGNAL"} {
      $db_net setSigType CLOCK
      lappend marked [$db_net getName]
    }
  }
  puts "Net marks: [llength $marked] nets on a clock's path marked CLOCK: [lsort $marked]"
  return $marked
}

proc net_marks {} {
  set marks [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type in {SIGNAL CLOCK}} {
      dict set marks [$net getName] $type
    }
  }
  return $marks
}

proc check_net_marks {before stage} {
  set changed {}
  dict for {name type} [net_marks] {
    if {[dict exists $before $name] && [dict get $before $name] ne $type} {
      lappend changed "$name [dict get $before $name] to $type"
    }
  }
  foreach line $changed {
    puts "Net marks: $stage changed $line"
  }
  puts "Net marks: $stage changed the class of [llength $changed] nets"
  if {[llength $changed] > 0} {
    error "$stage changed the class of [llength $changed] nets"
  }
}

# Hold allowance on the slice's clk inputs
# A slice's timing view gives its clk pin one insertion and its input paths one hold time, with no OCV, while flat
# timing derates the slice's own clock path late and its input paths early by 5%. On the closing run of 37b84e3
# the view asked 67.2 ps of hold after the buffer on the clk pin of slice 7 for hdr_data[66], and flat timing
# 79.2 ps (doc/plan.rst, Timing margins). The slice's hold repairs therefore aim above the SDC on its clk inputs by
# 5% of its register insertion at the fast corner, by counting those inputs from earlier in the session. The SDC
# itself, and so sign-off and the views, keep their delays; input_hold_allowance_clear restores them.
proc input_hold_allowance_set {} {
  global corners clk_outside
  if {$::env(LEVEL) ne "slice"} {
    return 0
  }
  set fast [lindex $corners end]
  set delays {}
  foreach end [find_timing_paths -path_delay min -scenes $fast -to [all_registers -clock clk -data_pins] \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend delays [$end target_clk_delay]
  }
  if {[llength $delays] == 0} {
    error "no register of clk to measure the insertion at $fast"
  }
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays] * 1e12}]
  set allowance [expr {ceil(0.05 * $mean * 10) / 10.0}]
  set_input_delay {*}$clk_outside -min [expr {-$allowance}] [input_hold_allowance_ports]
  puts [format "Input hold allowance: %.1f ps on %d clk inputs, 5%% of the mean clk insertion %.1f ps at %s" \
    $allowance [llength [input_hold_allowance_ports]] $mean $fast]
  return $allowance
}

proc input_hold_allowance_clear {} {
  global clk_outside
  if {$::env(LEVEL) eq "slice"} {
    set_input_delay {*}$clk_outside -min 0 [input_hold_allowance_ports]
  }
}

# The data inputs that the slice's SDC counts from clk with no hold exception
proc input_hold_allowance_ports {} {
  global header_inputs bist_inputs
  return [concat $header_inputs $bist_inputs [get_ports {scan_in[*]}]]
}
