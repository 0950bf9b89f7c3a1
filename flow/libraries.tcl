# Kit views, corners and cell restrictions shared by every OpenROAD stage
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $::env(NUM_THREADS)

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x28.lef
lappend lef_files {*}$::env(BLOCK_LEFS)

# Slow and fast corners, or the one that CORNERS names
source $platform/liberty_suppressions.tcl
set corners {ss ff}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {L R SL} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  }

  # The fakeram views are typical only, and serve both corners.
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x28.lib
}

# Hardened blocks, one view per corner
foreach block_lib $::env(BLOCK_LIBS) {
  regexp {_(ss|tt|ff)\.lib$} $block_lib -> corner
  if {$corner in $corners} {
    read_liberty -corner $corner $block_lib
  }
}

# Repair picks no scan flop, clock gate, latch or flop without a scan twin (set_dont_use after linking).
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
