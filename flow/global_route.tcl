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

read_db $::env(BUILD)/cts.odb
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

# GLOBAL ROUTE
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -verbose -congestion_iterations 50 -congestion_report_file $::env(BUILD)/reports/global_route_congestion.rpt
estimate_parasitics -global_routing
write_slack_report global_route_slack_before.rpt

# REPAIR ON ROUTED PARASITICS
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $::env(BUILD)/reports/global_route_congestion.rpt
estimate_parasitics -global_routing
check_placement -verbose

# ANTENNAS
# The ASAP7 technology LEF states no antenna rule and the kit has no diode, so the check must simply stay empty.
check_antennas -report_file $::env(BUILD)/reports/global_route_antenna.rpt

# REPORTS
write_slack_report global_route_slack.rpt
write_report global_route_timing.rpt {report_checks -path_delay max -scenes slow -group_path_count 5 -format end} \
  {report_checks -path_delay min -scenes fast -group_path_count 5 -format end} \
  {report_checks -path_delay max -scenes slow -path_group clk_core -fields {fanout cap slew input_pin}} \
  {report_checks -path_delay min -scenes fast -path_group clk_core -fields {fanout cap slew input_pin}}
write_report global_route_area.rpt report_design_area

global_connect
write_db $::env(BUILD)/global_route.odb
