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

global_connect
write_db $::env(BUILD)/hold.odb
