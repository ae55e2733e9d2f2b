source flow/common.tcl

# CORNER
# One corner a session: with several loaded, the fast view would take the slow clock-to-output and hide hold at the top.
set corner $::env(VIEW_CORNER)
if {$corner ne "SS"} {
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2201*.lib* $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2111*.lib*] {
        read_liberty $lib
      }
    }
  }
}
define_scene $corner -mode default -liberty [lmap lib [get_libs [list *_${corner}_* fakeregfile*]] {get_name $lib}]

read_db $::env(BUILD)/final.odb
prepare_design
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set views $::env(BUILD)/views
file mkdir $views

# MODE CONSTRAINTS
# A mode's constraints are written in a session of their own, since a second mode read on top would add to the first.
if {[info exists ::env(VIEW_MODE)]} {
  write_sdc -no_timestamp $views/$::env(DESIGN)_$::env(VIEW_MODE).sdc
  exit
}

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# TIMING VIEW
write_timing_model -scene $corner -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib

# ABSTRACT AND PARASITICS
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
  write_spef $views/$::env(DESIGN).spef
}
