# Supplies and the layout's outputs
source $::env(FLOW_DIR)/libraries.tcl

set out $::env(OUT_DIR)
read_db $out/hold_eco.odb
global_connect
check_placement -verbose

# An SRAM's M4 supply bars start 48 nm from its pin edge, in the same tracks as its signal pins. The grid's
# first M4-M5 via on a bar stood 39 nm from the end of the wire on the pin beside it, under the deck's 40 nm
# (M4.S.2, found at x = 93.36 um in the slices of the top's first whole sign-off run). Vias on the bars whose
# outline comes within 70 nm of the pin edge are taken out; every bar keeps the vias further along it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.07 * $dbu)}]
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set box [$inst getBBox]
  set pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { set pin [$iterm getBBox]; break }
  }
  if {$pin eq ""} { error "[$inst getName] has no signal pin" }
  if {abs([$pin xMin] - [$box xMin]) < abs([$box xMax] - [$pin xMax])} {
    set edge [$box xMin]
  } else {
    set edge [$box xMax]
  }
  foreach net_name {VDD VSS} {
    set doomed {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        if {[[$via getBottomLayer] getName] ne "M4"} continue
        if {[$sbox yMax] < [$box yMin] || [$sbox yMin] > [$box yMax]} continue
        if {[$sbox xMax] < $edge - $reach || [$sbox xMin] > $edge + $reach} continue
        lappend doomed $sbox
      }
    }
    foreach sbox $doomed {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "Finish: $removed grid vias taken off SRAM supply bars at their pin edges"

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/final.v
