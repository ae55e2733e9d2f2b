yosys -import

# LIBRARIES
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set cell_libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_$::env(SYNTH_VT)VT_SS_nldm_2201*.lib* $lib_dir/asap7sc7p5t_${group}_$::env(SYNTH_VT)VT_SS_nldm_2111*.lib*]
}
set seq_lib [lsearch -inline $cell_libs *_SEQ_*]
set macro_lib $lib_dir/$::env(MACRO_MASTER).lib

foreach lib [concat $cell_libs [list $macro_lib]] {
  read_liberty -lib -overwrite $lib
}

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# ELABORATION
read_slang -D SYNTHESIS --top $::env(DESIGN) --ignore-assertions --keep-hierarchy \
  --blackboxed-module $::env(MACRO_MASTER) \
  -G PHASE_ERR_W=$::env(PHASE_ERR_W) {*}$::env(RTL_FILES)

hierarchy -check -top $::env(DESIGN)

# GENERIC SYNTHESIS
# The hierarchy is kept, so that every unit is counted on its own. Logic is
# not optimized across unit boundaries, which costs a little against the flow.
synth -top $::env(DESIGN) -booth -noabc -extra-map +/choices/kogge-stone.v -run :fine
synth -top $::env(DESIGN) -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:check

# MAPPING
dfflibmap -liberty $seq_lib {*}$dont_use
opt

setundef -zero
set constraints $::env(UNITS_DIR)/synth.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(SYNTH_DRIVER)"
puts $handle "set_load $::env(SYNTH_LOAD_FF)"
close $handle

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D $::env(SYNTH_PERIOD_PS) -constr $constraints {*}$liberty_args {*}$dont_use
opt_clean -purge

# REPORT
tee -q -o $::env(UNITS_DIR)/stat.json stat -json
