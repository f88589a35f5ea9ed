yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)

# Slow-corner views for mapping. SLVT is left to timing repair, which keeps it well under a
# third of the cells.
set libraries {}
foreach vt {LVT RVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set macro_libraries [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib]

set liberty_args {}
foreach library [concat $libraries $macro_libraries] {
  lappend liberty_args -liberty $library
}

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The small xp and x1p cells crowd the pins.
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*} {
  lappend dont_use_args -dont_use $pattern
}

# Read the design
foreach library [concat $libraries $macro_libraries] {
  read_liberty -overwrite -setattr liberty_cell -lib $library
}

set slang_args [list -D SYNTHESIS --top $level --ignore-assertions]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[lsort [glob $::env(RTL_DIR)/*.sv]]
setattr -unset init
hierarchy -check -top $level

# Generic synthesis, flat
synth -top $level -flatten -noabc

# A partition's view has no parameters, so its instances must not carry the RTL's defaults.
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {line parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $parameter t:$module
  }
}
yosys rename -wire
opt -purge

# Flops, then logic. The flow's area script maps with a delay target and gave the search step
# 77 ps more slack than its speed script, for the same cell count.
dfflibmap -liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D 937.5

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Checks and sizes
tee -o $out/synth_check.txt check -assert -mapped
tee -q -o $out/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
