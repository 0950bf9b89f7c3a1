# Synthesis for speed at the slow corner
yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Slow-corner libraries, LVT first so that flops and tie cells come from it
set liberty_files {}
foreach vt {L R SL} {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}
set macro_liberty_files [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x28.lib]

# Cells and macros as black boxes
read_liberty -lib -overwrite -setattr liberty_cell {*}$liberty_files {*}$macro_liberty_files

# Sources
set slang_args [list --top $design --keep-hierarchy --compat=vcs --ignore-assertions \
  --threads $::env(NUM_THREADS)]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SOURCES)
setattr -unset init

hierarchy -check -top $design

# A hardened block is built with its own parameter defaults and never overridden, so its instances carry none.
foreach module $::env(BLACKBOXES) {
  if {[llength [tee -q -s result.string select -list-mod =$module]] == 0} {
    error "black box $module is missing from the design"
  }
  set dump [tee -q -s result.string dump t:$module]
  foreach {line parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $parameter t:$module
  }
}

# Coarse synthesis, flattened
synth -flatten -top $design -run :fine -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Reset synchronizers and the TAP stay unscanned; their scopes are listed for the scan step.
set unscanned [open $out/unscanned_scopes.txt w]
foreach cell [tee -q -s result.string select -list t:\$scopeinfo] {
  set scope [lindex [split $cell /] 1]
  set module [rtlil::get_attr -string $design $scope module]
  foreach unscanned_module $::env(UNSCANNED_MODULES) {
    if {[string match "$unscanned_module\$*" $module] || $module eq $unscanned_module} {
      puts $unscanned $scope
    }
  }
}
close $unscanned

# Fine synthesis without the adder map
synth -top $design -run fine: -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Flops named after their registers
splitnets
yosys rename -wire t:*DFF*

# DFFHQx4 has no scan twin, and scan flops and clock gates come in later by hand.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

# Logic mapping for delay
set abc_script $out/abc_speed.script
set script [open $abc_script w]
puts $script "&get -n\n&st\n&dch\n&nf\n&st\n&syn2\n&if -g -K 6\n&synch2\n&nf\n&st\n&syn2\n&if -g -K 6\n&synch2\n&nf\n&put"
puts $script "buffer -c\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $script
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

setundef -zero
set liberty_args {}
foreach lib $liberty_files {
  lappend liberty_args -liberty $lib
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr -D 840

# Netlist clean-up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports
tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args -liberty $lib_dir/fakeram_256x64.lib -liberty $lib_dir/fakeram7_64x28.lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
