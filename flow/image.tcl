# Picture of a placed or routed level, and the same with the spare cells selected
# The selection needs the GUI, so make runs this script with -gui on the offscreen display.
set out $::env(OUT_DIR)
set stage placed
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}
read_db $out/$stage.odb

# Cells and macros over the straps, with the M2 rails hidden
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $area -width 1200 -display_option {Layers/M2 false} $out/$stage.png

set spares [gui::select Inst spare_* "" "" 0 0]
if {$spares == 0} {
  error "no spare cell in $out/$stage.odb"
}
save_image -area $area -width 1200 -display_option {Layers/M2 false} $out/${stage}_spares.png
puts "Image: $spares spare and tie cells selected in ${stage}_spares.png"
