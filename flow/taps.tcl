# Well taps and end caps
set_thread_count $::env(NUM_THREADS)

set out $::env(OUT_DIR)
read_db $out/pdn.odb

# Taps every 25 um keep each cell within ASAP7's 30 um, and the rows beside the macros start past their halo.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0
global_connect

write_db $out/taps.odb
