# Functional change of a released level on its spare cells, connections only
source $::env(FLOW_DIR)/libraries.tcl

set out $::env(OUT_DIR)
read_db $::env(RELEASED)/final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(RELEASED_SPEF)/[string toupper $corner].spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set fast [lindex $corners end]
set slow [lindex $corners 0]
set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $slow -sort_by_slack] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $fast -sort_by_slack] 0] slack]
puts [format "Metal ECO: released layout, worst setup at %s %.1f ps, worst hold at %s %.1f ps" $slow $setup $fast $hold]

# Nets whose pins change, in the order met
set changed {}
proc note_changed {net} {
  global changed
  if {[lsearch -exact $changed $net] < 0} {
    lappend changed $net
  }
}

# Names are written as in the netlist. The database keeps a bus bit's brackets escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_net {name} {
  global block
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [db_name $name]]
  }
  note_changed $net
  return $net
}

# A spare gate: each listed input leaves its tie for the net given, the rest stay tied, and the output drives a
# new net. OpenROAD refuses to disconnect a pin of a dont_touch cell or net (ODB-0370, ODB-0372), so the gate and
# the tie nets that it leaves are released first.
proc spare_gate {name output_pin output_name inputs} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "metal ECO: $name is not a spare cell"
  }
  set output [$inst findITerm $output_pin]
  if {[$output getNet] ne "NULL"} {
    error "metal ECO: spare $name is in use already, its $output_pin drives [[$output getNet] getName]"
  }
  $inst setDoNotTouch 0
  foreach {pin name_of_net} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_*_tie_*_net [$tie getName]]} {
      error "metal ECO: $name/$pin is not on a tie"
    }
    $tie setDoNotTouch 0
    note_changed $tie
    $iterm disconnect
    $iterm connect [eco_net $name_of_net]
  }
  $output connect [eco_net $output_name]
  puts "Metal ECO: $name ([[$inst getMaster] getName]) $inputs, $output_pin to $output_name"
}

# A load moved to a new net. Its old driver stays in place, and its output is left open where this was its last
# load, because removing a cell is a base-layer change.
proc move_load {inst_name pin name_of_net} {
  global block
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "metal ECO: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note_changed $old
    $iterm disconnect
  }
  $iterm connect [eco_net $name_of_net]
  puts "Metal ECO: $inst_name/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $name_of_net"
}

source $::env(ECO_EDITS)

# The tie nets keep their spares from repair again.
foreach net $changed {
  if {[string match spare_*_tie_*_net [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Every changed net is routed again in full by flow/metal_route.tcl. The router leaves a net that still has
# wires as it is, with its new pins open.
set handle [open $out/changed_nets.txt w]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $handle [$net getName]
}
close $handle
puts "Metal ECO: [llength $changed] nets changed, listed in changed_nets.txt"

write_db $out/metal_eco.odb
write_def $out/metal_eco.def
