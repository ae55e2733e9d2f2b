source flow/common.tcl
load_stage global_place

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# Setup only: hold is repaired once the clock trees exist.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# TRIAL GLOBAL ROUTE
global_route -allow_congestion -verbose -congestion_iterations 50 -congestion_report_file $::env(BUILD)/reports/place_congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON ROUTED PARASITICS
# Placement parasitics missed long nets by up to 90 ps, so setup is repaired again on the routed estimate,
# with the routes kept up to date.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(BUILD)/reports/place_congestion.rpt
estimate_parasitics -global_routing
check_placement -verbose

# REPORTS
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set handle [open $::env(BUILD)/reports/place_vt.rpt w]
puts $handle [format "cells %d slvt %d share %.1f%%" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $handle

set handle [open $::env(BUILD)/reports/place_slack.rpt w]
foreach clock {clk_core clk_ts pclk clk_shift} {
  set worst 0.0
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [$path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  puts $handle [format "%-10s wns %8.1f ps  tns %10.1f ps" $clock [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}
close $handle

write_report place_timing.rpt {report_checks -path_delay max -group_path_count 5 -format end} \
  {report_checks -path_delay max -path_group clk_core -fields {fanout cap slew input_pin}} \
  {report_checks -path_delay max -path_group clk_ts -fields {fanout cap slew input_pin}}
write_report place_area.rpt report_design_area {report_cell_usage -verbose}

global_connect
check_supplies
write_db $::env(BUILD)/place.odb
