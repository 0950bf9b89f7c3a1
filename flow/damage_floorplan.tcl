# A placed slice with one macro turned by 90 degrees and one cell's supply cut, for the floorplan check's own test
set out $::env(OUT_DIR)
read_db $out/placed.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "Rotated [$inst getName] to R90"
    break
  }
}

set cut 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm disconnect
      puts "Cut the supply of [$inst getName]"
      set cut 1
      break
    }
  }
  if {$cut} {
    break
  }
}

write_db $out/damaged.odb
