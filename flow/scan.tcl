# Scan flop swap
set_thread_count $::env(NUM_THREADS)

set out $::env(OUT_DIR)
read_db $out/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scopes {}
set file [open $out/unscanned_scopes.txt]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    lappend scopes $line
  }
}
close $file

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en net not found"
}

# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage. Both give QN = !D with SE low, so function is
# unchanged. SE goes to scan_en, and SI takes the flop's own QN until the chains are stitched in placement order.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} {
    continue
  }
  # No ASAP7 scan flop has an asynchronous clear, so the TCK flops that jtag_trst_n clears stay unscanned too.
  set unscanned [string match DFFASRHQN* $master]
  foreach scope $scopes {
    if {[string match "$scope.*" $name]} {
      set unscanned 1
    }
  }
  if {$unscanned} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "flop $name ($master) has no scan twin"
  }

  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    error "flop $name drives nothing"
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

set file [open $out/unscanned_flops.txt w]
puts $file [join [lsort $kept] \n]
close $file
puts "Scan: $swapped flops swapped to SDFH, [llength $kept] kept unscanned (scopes [join $scopes {, }], and flops with asynchronous clear)"

# Supplies for the new cells come with the power grid's global connections.
write_db $out/scan.odb
