yosys -import

# LIBRARIES
# Kit cells and the RAM macro are read as black boxes, and so is the clock
# gate wrapper, whose instances are replaced by enables afterwards.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach lib [glob $lib_dir/asap7sc7p5t_${group}_$::env(SYNTH_VT)VT_SS_nldm_2201*.lib* $lib_dir/asap7sc7p5t_${group}_$::env(SYNTH_VT)VT_SS_nldm_2111*.lib*] {
    read_liberty -lib -overwrite $lib
  }
}
read_liberty -lib -overwrite $lib_dir/$::env(MACRO_MASTER).lib

# ELABORATION
# Unpacked arrays stay registers, so that every entry keeps its RTL name.
set rtl_files {}
foreach file $::env(EQUIV_FILES) {
  lappend rtl_files $::env(EQUIV_RTL)/$file
}
read_slang -D SYNTHESIS --top $::env(DESIGN) --ignore-assertions --no-implicit-memories \
  --blackboxed-module $::env(MACRO_MASTER) --blackboxed-module dcr_clock_gate \
  -G PHASE_ERR_W=$::env(PHASE_ERR_W) {*}$rtl_files

hierarchy -check -top $::env(DESIGN)
yosys proc
yosys flatten
opt_clean
write_json $::env(EQUIV_OUT)
