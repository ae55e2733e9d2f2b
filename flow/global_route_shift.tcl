source flow/common.tcl

# SHIFT-MODE HOLD ON ROUTED PARASITICS
# The paths between the core, ts and APB trees are same-clock hold paths in the shift view only, and the core tree
# grows by about 18 ps from the tree stage to global route, so the shift view is repaired once more here, on the
# global routes that the database keeps. The functional repair ran in its own session before this one.
define_scenes
read_db $::env(BUILD)/global_route.odb
prepare_design
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
estimate_parasitics -global_routing
write_slack_report global_route_shift_slack_before.rpt

global_route -start_incremental
repair_shift_hold $::env(ROUTE_SHIFT_HOLD_MARGIN) $::env(ROUTE_SHIFT_RAM_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $::env(BUILD)/reports/global_route_shift_congestion.rpt
estimate_parasitics -global_routing
check_placement -verbose

# REPORTS
write_slack_report global_route_shift_slack.rpt
write_hold_left_report global_route_shift_hold_left.rpt $::env(ROUTE_SHIFT_HOLD_MARGIN)
write_report global_route_shift_timing.rpt {report_checks -path_delay min -scenes fast -group_path_count 5 -format end} \
  {report_checks -path_delay min -scenes slow -group_path_count 5 -format end}
write_report global_route_shift_area.rpt report_design_area {report_cell_usage}

global_connect
write_db $::env(BUILD)/global_route_shift.odb
