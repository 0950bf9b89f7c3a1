# Register-by-register comparison of a changed netlist with a released layout netlist
yosys -import

set design $::env(DESIGN)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set report $::env(CONES_REPORT)

# Gates with their functions; registers, latches, clock gates, macros and blocks as boxes to cut at
foreach vt {L R SL} {
  foreach family {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
      SIMPLE_${vt}VT_SS_nldm_211120.lib.gz} {
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_[subst $family]
  }
  read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty -lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x28.lib
foreach block_lib $::env(BLOCK_LIBS) {
  if {[string match *_ss.lib $block_lib]} {
    read_liberty -lib $block_lib
  }
}

# Each netlist becomes one combinational module. A register's cell is named after its register without the
# mapping suffix ($_DFF_P_, $_SDFF_PN0_), which differs between two syntheses of nearly the same RTL, and every
# box is turned into ports named cell.pin: its inputs are points to compare, its outputs free inputs.
proc prepare {netlist name} {
  global design
  read_verilog $netlist
  flatten $design
  delete $design/t:\$scopeinfo
  yosys cd $design
  foreach cell [tee -q -s result.string select -list t:SDF* t:DFF* %u] {
    set cell [lindex [split $cell /] 1]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $cell -> register]} {
      yosys rename $cell $register.flop
    }
  }
  yosys cd ..
  expose -evert $design/c:*
  opt_clean -purge $design
  yosys rename -hide $design/w:* $design/i:* $design/o:* %u %d
  yosys rename $design $name
}
prepare $::env(CONES_CHANGED) changed
prepare $::env(CONES_RELEASED) released

# Points of each side
proc points {module direction} {
  set names {}
  foreach wire [tee -q -s result.string select -list $module/$direction:*] {
    lappend names [lindex [split $wire /] 1]
  }
  return [lsort $names]
}

# Points that only the layout has: scan inputs and enables of the scan flops, lockup latches and spare cells. They
# are made plain wires. The scan chain ends (UNCOMPARED) are rewired by scan insertion and not compared.
set layout_only [llength [tee -q -s result.string select -list released/o:*.flop.SI released/o:*.flop.SE \
  released/x:scan_lockup_* released/x:spare_* %u %u %u]]
delete -port released/o:*.flop.SI released/o:*.flop.SE released/x:scan_lockup_* released/x:spare_*
yosys rename -hide released/w:*.flop.SI released/w:*.flop.SE released/w:scan_lockup_* released/w:spare_*
set uncompared 0
foreach pattern $::env(UNCOMPARED) {
  foreach module {changed released} {
    incr uncompared [llength [tee -q -s result.string select -list $module/o:$pattern]]
    delete -port $module/o:$pattern
    yosys rename -hide $module/w:$pattern
  }
}

# Every other point must be on both sides.
set unpaired {}
foreach direction {i o} {
  set changed_points [points changed $direction]
  set released_points [points released $direction]
  foreach name $released_points {
    if {[lsearch -sorted -exact $changed_points $name] < 0} {
      lappend unpaired "layout only $name"
    }
  }
  foreach name $changed_points {
    if {[lsearch -sorted -exact $released_points $name] < 0} {
      lappend unpaired "synthesis only $name"
    }
  }
}
if {[llength $unpaired] > 0} {
  set handle [open $report w]
  puts $handle [join $unpaired \n]
  close $handle
  error "cones: [llength $unpaired] points on one side only, listed in $report"
}

# Each shared point is proved on its whole cone, from the cut registers and the ports.
equiv_make changed released equiv
hierarchy -top equiv
equiv_simple
tee -o $report.status equiv_status

set handle [open $report.status]
set status [read $handle]
close $handle
if {![regexp {Found (\d+) \$equiv cells in equiv:} $status -> total]
    || ![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven]} {
  error "equiv_status gave no count"
}

# An unproven point is taken as changed only where SAT shows a case in which the two sides differ, so a proof that
# does not finish fails the run.
set differing {}
set undecided {}
foreach {line gold gate} [regexp -all -inline -line {^\s*Unproven \$equiv \S+: (\S+(?: \[\d+\])?) (\S+(?: \[\d+\])?)$} $status] {
  set point [regsub {^\\} [regsub {_gold( \[\d+\])?$} $gold {\1}] {}]
  set point [string map {{ [} {[} .flop. .} $point]
  set text [tee -q -s result.string sat -timeout 120 -prove [regsub -all { } $gold {}] [regsub -all { } $gate {}] equiv]
  if {[string match "*SAT proof finished - model found: FAIL!*" $text]} {
    lappend differing $point
  } elseif {[string match "*SAT proof finished - no model found: SUCCESS!*" $text]} {
    # equiv_simple cuts its cone at other $equiv cells, so a point can fail there and hold on its whole cone.
    incr proven
  } else {
    lappend undecided $point
  }
}

# Report
set handle [open $report w]
puts $handle "# released $::env(CONES_RELEASED)"
puts $handle "# changed $::env(CONES_CHANGED)"
puts $handle "Cones: $total shared points compared, [llength $differing] differ, [llength $undecided] undecided"
puts $handle "Cones: $layout_only scan, lockup and spare points in the layout only, $uncompared chain ends not compared"
foreach point [lsort $differing] {
  puts $handle "differs $point"
}
foreach point [lsort $undecided] {
  puts $handle "undecided $point"
}
close $handle

if {[llength $undecided] > 0} {
  error "cones: [llength $undecided] points undecided"
}
