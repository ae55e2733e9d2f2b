source flow/common.tcl

# CORNERS
define_scenes

read_db $::env(BUILD)/global_route_shift.odb
prepare_design
set ::clock_tree_built 1
read_constraints $::env(SDC)

# DETAILED ROUTE
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $::env(BUILD)/reports/detail_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(BUILD)/reports/detail_route_antenna.rpt

# The database is written before extraction, which drops the router's patches.
global_connect
write_db $::env(BUILD)/detail_route.odb

# EXTRACTED TIMING
extract_routed_parasitics $::env(BUILD)/detail_route.spef
write_slack_report detail_route_slack.rpt
write_clock_slew_report detail_route_clock_slew.rpt
write_report detail_route_timing.rpt {report_checks -path_delay max -scenes slow -group_path_count 5 -format end} \
  {report_checks -path_delay min -scenes fast -group_path_count 5 -format end} \
  {report_checks -path_delay max -scenes slow -path_group clk_core -fields {fanout cap slew input_pin}} \
  {report_clock_skew -setup} {report_clock_latency -scenes slow}
