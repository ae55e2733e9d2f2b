source flow/common.tcl

# FUNCTIONAL HOLD
# Repaired after the shift view, on what that repair left. The functional and capture paths have a few ps of setup
# room at SS, so each cell of HOLD_CELLS is tried in turn on what the one before could not repair.
define_scenes
read_db $::env(BUILD)/test_hold.odb
prepare_design
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
write_slack_report hold_slack_before.rpt

foreach cell $::env(HOLD_CELLS) {
  repair_hold_with $cell $::env(HOLD_MARGIN) $::env(RAM_HOLD_MARGIN)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
write_slack_report hold_slack.rpt
write_hold_left_report hold_left.rpt $::env(HOLD_MARGIN)
write_report hold_timing.rpt {report_checks -path_delay max -scenes slow -group_path_count 5 -format end} \
  {report_checks -path_delay min -scenes fast -group_path_count 5 -format end}
write_report hold_area.rpt report_design_area {report_cell_usage}

# CLOCK SLEW ON THE GLOBAL ROUTES
# The tree stage judges clock nets on wire figures, which missed a few leaves by up to 37% (signoff_11a: two
# frequency-word entry gates at 44 ps there routed at 61 ps), while on the global routes the estimate fell short of
# the routed slew by at most 4.8 ps on the nets over 40 ps. The block is therefore routed globally here as the next
# stage will route it, and a clock net over 50 ps, 6 ps inside the functional ECO's threshold (ECO_CLOCK_SLEW_PS), is
# mended as at the tree stage (mend_clock_net): a net over gates or registers is split, and a trunk buffer is sized
# up in place (BUFx12 to BUFx16f to BUFx24). A trunk net is split only if it stays over the ECO's threshold, which
# the ECO would otherwise split on the routed database, since trunk splits here load the nets above them and moved
# the core tree's arrivals apart by up to 50 ps (signoff_11b). The next stage routes again and repairs
# setup and hold on the tree as it will be routed, and the ECO, whose route stalled on this block after clock splits
# (signoff_10, signoff_11a), is left none to make. The mends come last in this session: the resizer's parasitics do
# not follow these database edits, and its next repair would stop on them (EST-0104).
set route_clock_slew_ps 50
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_iterations 50
estimate_parasitics -global_routing
write_clock_slew_report hold_route_clock_slew.rpt
set split 0
set sized 0
foreach net [slow_clock_nets $route_clock_slew_ps] {
  set done [mend_clock_net $net $route_clock_slew_ps $::env(ECO_CLOCK_SLEW_PS)]
  if {[string match *split* $done]} {
    incr split
  }
  if {[string match *siz* $done]} {
    incr sized
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "hold: $split clock nets split and $sized trunk buffers sized up, over $route_clock_slew_ps ps on the global routes"

global_connect
write_db $::env(BUILD)/hold.odb
