source flow/common.tcl

# CORNERS
define_scenes

read_db $::env(BUILD)/hold.odb
prepare_design
set ::clock_tree_built 1
read_constraints $::env(SDC)

# GLOBAL ROUTE
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -verbose -congestion_iterations 50 -congestion_report_file $::env(BUILD)/reports/global_route_congestion.rpt
estimate_parasitics -global_routing
write_slack_report global_route_slack_before.rpt

# REPAIR ON ROUTED PARASITICS
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
foreach cell $::env(HOLD_CELLS) {
  repair_hold_with $cell $::env(ROUTE_HOLD_MARGIN) $::env(ROUTE_RAM_HOLD_MARGIN)
}
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $::env(BUILD)/reports/global_route_congestion.rpt
estimate_parasitics -global_routing
check_placement -verbose

# ANTENNAS
# The ASAP7 technology LEF states no antenna rule and the kit has no diode, so the check must simply stay empty.
check_antennas -report_file $::env(BUILD)/reports/global_route_antenna.rpt

# REPORTS
write_slack_report global_route_slack.rpt
write_hold_left_report global_route_hold_left.rpt $::env(ROUTE_HOLD_MARGIN)
write_clock_slew_report global_route_clock_slew.rpt
write_report global_route_timing.rpt {report_checks -path_delay max -scenes slow -group_path_count 5 -format end} \
  {report_checks -path_delay min -scenes fast -group_path_count 5 -format end} \
  {report_checks -path_delay max -scenes slow -path_group clk_core -fields {fanout cap slew input_pin}} \
  {report_checks -path_delay min -scenes fast -path_group clk_core -fields {fanout cap slew input_pin}}
write_report global_route_area.rpt report_design_area {report_cell_usage}

global_connect
write_db $::env(BUILD)/global_route.odb
