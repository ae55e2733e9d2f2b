source flow/common.tcl
load_stage scan

# ROUTING LAYERS
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# GLOBAL PLACEMENT
# The scan stage's initial placement is kept as the start.
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -skip_initial_place {*}$timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# LEGALIZATION
# A legal placement lets the checks judge keep-outs and taps already here.
detailed_placement

# CHECKS
global_connect
estimate_parasitics -placement
check_constraints
check_supplies

write_report global_place_timing.rpt {report_worst_slack -max} {report_tns} {report_checks -path_delay max -group_path_count 1 -format end}
write_db $::env(BUILD)/global_place.odb
