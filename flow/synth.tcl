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
read_slang -D SYNTHESIS --top $::env(DESIGN) --ignore-assertions \
  --blackboxed-module $::env(MACRO_MASTER) \
  -G PHASE_ERR_W=$::env(PHASE_ERR_W) {*}$::env(RTL_FILES)

hierarchy -check -top $::env(DESIGN)

# GENERIC SYNTHESIS
synth -top $::env(DESIGN) -flatten -booth -noabc -extra-map +/choices/kogge-stone.v -run :fine
synth -top $::env(DESIGN) -flatten -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:check

# Name each flop after the register it holds, so that sign-off and equivalence find the RTL's names.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# FLOPS
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# LOGIC MAPPING
setundef -zero
set constraints $::env(BUILD)/synth.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(SYNTH_DRIVER)"
puts $handle "set_load $::env(SYNTH_LOAD_FF)"
close $handle

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D $::env(SYNTH_PERIOD_PS) -constr $constraints {*}$liberty_args {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)

# CHECKS AND REPORTS
check -assert -mapped
tee -o $::env(BUILD)/reports/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib

set cells [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_*]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list t:DFF*_ASAP7_*]] "\n"]]
set buffers [llength [split [string trim [tee -q -s result.string select -list t:BUF*_ASAP7_*]] "\n"]]
set handle [open $::env(BUILD)/reports/synth_cells.rpt w]
puts $handle "cells $cells"
puts $handle "flops $flops"
puts $handle "buffers $buffers"
puts $handle "logic [expr {$cells - $flops - $buffers}]"
close $handle

write_verilog -noattr -noexpr -nohex -nodec $::env(BUILD)/synth.v
