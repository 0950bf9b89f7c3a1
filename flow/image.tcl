# Picture of the placed level
set out $::env(OUT_DIR)
read_db $out/placed.odb

# Cells and macros over the straps, with the M2 rails hidden
save_image -width 1200 -display_option {Layers/M2 false} $out/placed.png
