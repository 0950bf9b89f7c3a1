# Bad databases for the negative tests of the SLVT, hold-buffer and skew checks
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set damage $::env(CHECK_DAMAGE)

# SLVT: RVT and LVT cells are swapped to their SLVT twins of the same footprint until 26% of all instances
# are SLVT, just over the limit. Spare cells are dont_touch, and OpenROAD refuses to swap them (ODB-0368).
if {$damage eq "slvt"} {
  set insts [$block getInsts]
  set slvt 0
  foreach inst $insts {
    incr slvt [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
  }
  set swapped 0
  foreach inst $insts {
    if {$slvt > 0.26 * [llength $insts]} {
      break
    }
    set name [[$inst getMaster] getName]
    if {![$inst isDoNotTouch] && [regexp {^(.+_ASAP7_75t_)(R|L)$} $name -> stem]} {
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
        incr slvt
      }
    }
  }
  puts "Swapped $swapped cells to SLVT"
}

# Hold: unconnected BUFx2 cells named as hold repair names its buffers, 10% of the standard-cell area in all,
# so the check must find them by name and not by master.
if {$damage eq "hold"} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  set buffer [$db findMaster BUFx2_ASAP7_75t_R]
  set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / ($dbu * $dbu)}]
  set added [expr {int(ceil(0.10 * $cell_area / $buffer_area))}]
  for {set index 0} {$index < $added} {incr index} {
    odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
  }
  puts "Added $added buffers named hold<N>"
}

# Skew: the core clock's leaf buffer with the most flops becomes a weak delay cell, so those flops are clocked
# late. Only clk has the tight window (ring_clk's is 500 ps): on the fourth slice the busiest leaf of all was a
# ring_clk leaf, whose delay cell stayed inside its window, so the test passed a database that was not bad.
if {$damage eq "skew"} {
  set leaf ""
  set most 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_leaf*_clk $name] || [string match *ring_clk $name]} {
      continue
    }
    set sinks [llength [[[$inst findITerm Y] getNet] getITerms]]
    if {$sinks > $most} {
      set leaf $inst
      set most $sinks
    }
  }
  $leaf swapMaster [$db findMaster HB4xp67_ASAP7_75t_R]
  puts "Swapped [$leaf getName], which drives [expr {$most - 1}] clock pins, to HB4xp67_ASAP7_75t_R"
}

write_db $::env(CHECK_DAMAGED_DB)
