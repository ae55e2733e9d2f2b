source flow/common.tcl

# CORNERS
# Both corners are loaded, one scene each, as in the clock tree stage.
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_FF_nldm_2201*.lib* $lib_dir/asap7sc7p5t_${group}_${vt}VT_FF_nldm_2111*.lib*] {
      read_liberty $lib
    }
  }
}
define_scene slow -mode default -liberty [lmap lib [get_libs {*_SS_* fakeregfile*}] {get_name $lib}]
define_scene fast -mode default -liberty [lmap lib [get_libs {*_FF_* fakeregfile*}] {get_name $lib}]

read_db $::env(BUILD)/global_route.odb
prepare_design
set ::clock_tree_built 1
read_constraints $::env(SDC)

proc write_slack_report {name} {
  set handle [open $::env(BUILD)/reports/$name w]
  foreach scene {slow fast} {
    foreach delay {max min} {
      foreach clock {clk_core clk_ts pclk clk_shift} {
        set worst [lindex [find_timing_paths -path_group $clock -scenes $scene -path_delay $delay] 0]
        set worst [expr {$worst eq "" ? 0.0 : [$worst slack]}]
        set total 0.0
        foreach path [find_timing_paths -path_group $clock -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set total [expr {$total + [$path slack]}]
        }
        puts $handle [format "%-5s %-4s %-10s wns %8.1f ps  tns %10.1f ps" $scene $delay $clock [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
      }
    }
  }
  close $handle
}

# DETAILED ROUTE
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $::env(BUILD)/reports/detail_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(BUILD)/reports/detail_route_antenna.rpt

# The database is written before extraction, which drops the router's patches.
global_connect
write_db $::env(BUILD)/detail_route.odb

# EXTRACTED TIMING
# The kit has one set of extraction rules, so both scenes read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/detail_route.spef
read_spef $::env(BUILD)/detail_route.spef
write_slack_report detail_route_slack.rpt
write_report detail_route_timing.rpt {report_checks -path_delay max -scenes slow -group_path_count 5 -format end} \
  {report_checks -path_delay min -scenes fast -group_path_count 5 -format end} \
  {report_checks -path_delay max -scenes slow -path_group clk_core -fields {fanout cap slew input_pin}} \
  {report_clock_skew -setup} {report_clock_latency -scenes slow}
