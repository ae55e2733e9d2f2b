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

# PORT BUFFERS AT THEIR PINS
# Each port buffer goes back to its pin before legalization. Left where the placer puts them, the APB buffers sat
# 50 um inside the edge, and the hand-off timing models, which time a port from an ideal ramp at the pin, then missed
# that wire by up to 6 ps.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {[$master getName] ne $::env(PORT_BUFFER)} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $inst setLocation $x $y
}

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
