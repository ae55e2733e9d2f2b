source flow/common.tcl

# SHIFT-MODE HOLD
# While the chains shift, every tree runs on clk_shift, so data between domains, which the functional modes bound as
# crossings, gets a same-clock hold check across trees of different depth: the APB tree ends about 165 ps ahead of
# the core tree at SS (route_02). The shift view of the flow constraints is loaded alone, since one session holds one
# set of constraints, and only hold is repaired: the crossings' setup is bounded in the functional modes.
# This view is repaired before the functional one, so that the scan links, which both views time, take the large
# hold cells here, where their setup room is hundreds of ps.
define_scenes
read_db $::env(BUILD)/cts.odb
prepare_design
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
estimate_parasitics -placement
write_slack_report test_hold_slack_before.rpt

repair_shift_hold $::env(SHIFT_HOLD_MARGIN) $::env(SHIFT_RAM_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_slack_report test_hold_slack.rpt
write_hold_left_report test_hold_left.rpt $::env(SHIFT_HOLD_MARGIN)
write_report test_hold_timing.rpt {report_checks -path_delay min -scenes fast -group_path_count 5 -format end} \
  {report_checks -path_delay min -scenes slow -group_path_count 5 -format end}
write_report test_hold_area.rpt report_design_area {report_cell_usage}

global_connect
write_db $::env(BUILD)/test_hold.odb
