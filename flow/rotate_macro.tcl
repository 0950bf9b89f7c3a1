# A placed slice with one macro turned by 90 degrees, for the floorplan check's own test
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
write_db $out/rotated.odb
