source flow/common.tcl

# CORNERS
define_scenes

read_db $::env(BUILD)/cts_tree.odb
prepare_design
set block [ord::get_db_block]

# LEGALIZATION
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Read again with the tree built, so that clocks propagate and port budgets count from the mean register arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)

# CLOCK SLEW
# The tree is built on an M5 wire estimate, which suits its trunk, while the router gives the leaf nets the lower
# layers too (the derivation of the leaf figures is in the back-end document). Each net is judged at the slow corner,
# a leaf on the leaves' own wire figures and a trunk net on M5, and one over CTS_SLEW_PS is mended (mend_clock_net: a
# leaf split in two, a trunk buffer sized up), for at most CTS_SLEW_ROUNDS rounds. The RAM buffers hung on the trunk after the build load it most, and the gates the nets above
# the leaves.
proc judge_clock_slew {kind} {
  if {$kind eq "leaf"} {
    set_wire_rc -clock -resistance $::env(CTS_LEAF_WIRE_RES) -capacitance $::env(CTS_LEAF_WIRE_CAP)
  } else {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
  return [slow_clock_nets $::env(CTS_SLEW_PS) $kind]
}
# A slow net whose sinks all stand farther than CTS_REPEATER_UM from its driver, such as a root gate's wire to the
# top of its tree, gets a repeater halfway to their centre instead. A split of the first buffer leaves two such sinks.
# A leaf is split instead, so that no buffer stands below a gate.
proc clock_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
proc slow_clock_wires {limit_ps} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || ![llength [clock_loads $net]]
        || [is_leaf_net $net]} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
    set near 0
    foreach load [clock_loads $net] {
      lassign [[$load getInst] getLocation] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) <= $::env(CTS_REPEATER_UM) * 1000} {
        set near 1
        break
      }
    }
    if {!$near && [clock_net_slew $net] > $limit_ps} {
      lappend found $net
    }
  }
  return $found
}
set repeaters 0
for {set round 1} {$round <= $::env(CTS_SLEW_ROUNDS)} {incr round} {
  set slow [judge_clock_slew leaf]
  lappend slow {*}[judge_clock_slew trunk]
  set wires [slow_clock_wires $::env(CTS_SLEW_PS)]
  puts "clock slew round $round: [llength $slow] clock nets and [llength $wires] far wires over $::env(CTS_SLEW_PS) ps"
  if {$round == 1} {
    write_clock_slew_report cts_clock_slew_before.rpt
  }
  if {![llength $slow] && ![llength $wires]} {
    break
  }
  # Repeaters first: insert_buffer needs the estimate that the splits' database edits would leave stale.
  foreach net $wires {
    set loads [clock_loads $net]
    lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
    set x1 [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex [[$load getInst] getLocation] 0}]] / [llength $loads]}]
    set y1 [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex [[$load getInst] getLocation] 1}]] / [llength $loads]}]
    incr repeaters
    insert_buffer -buffer_cell $::env(CTS_BUFFER) -net [$net getName] \
      -load_pins [lmap load $loads {sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"}] \
      -location [list [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]] \
      -buffer_name clkbuf_repeat_$repeaters -net_name clknet_repeat_$repeaters
    set repeated [[lindex $loads 0] getNet]
    $repeated setSigType CLOCK
    puts "[$net getName]: repeater [[[$repeated getFirstOutput] getInst] getName] halfway to [llength $loads] sinks"
  }
  foreach net $slow {
    mend_clock_net $net $::env(CTS_SLEW_PS)
  }
  global_connect
  detailed_placement
}

# CLOCK SLEW ON A GLOBAL ROUTE
# The M5 estimate fell short of the global route by 10% on most trunk nets but by 76% on one (run clock_01:
# clknet_3_3_0_core_clk, 47.6 ps estimated and 84.0 ps on the functional hold stage's global route, where a trunk
# net is only sized). The tree is therefore routed globally and mended on the routes here, where a trunk split still
# comes before every timing repair, for up to CTS_ROUTE_SLEW_ROUNDS rounds.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
for {set round 1} {$round <= $::env(CTS_ROUTE_SLEW_ROUNDS)} {incr round} {
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  set slow [slow_clock_nets $::env(CTS_SLEW_PS)]
  puts "clock slew on the global route, round $round: [llength $slow] clock nets over $::env(CTS_SLEW_PS) ps"
  if {$round == 1} {
    write_clock_slew_report cts_route_clock_slew.rpt
  }
  if {![llength $slow]} {
    break
  }
  foreach net $slow {
    mend_clock_net $net $::env(CTS_SLEW_PS)
  }
  global_connect
  detailed_placement
}

judge_clock_slew leaf
write_clock_slew_report cts_clock_slew_leaf.rpt
judge_clock_slew trunk
write_clock_slew_report cts_clock_slew_trunk.rpt
write_report cts_tree.rpt {report_clock_latency -scenes slow} {report_clock_latency -scenes fast} \
  {report_clock_skew -setup} {report_clock_skew -hold}
write_slack_report cts_slack_before.rpt

# SCAN ORDER ON THE TREE
# The scan stage orders each chain by location, before the gates are cloned, so that neighbours in a chain often hang
# on different gate clones and the shift path between them needs hold buffers (signoff_06: 5,362 of the 7,801 hold
# chains into scan inputs ended at gated flops). Each chain keeps its flops and its ends' ports. Its flops are grouped
# by clock net, latest clock first, and the nets are arranged so that a capture clock seldom follows its launch
# clock. The chains as built are then listed in reports/scan_chains_tree.rpt.
source flow/scan_order.tcl

# TIMING REPAIR
# Hold is left to the stages after this one, the shift view first.
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
write_slack_report cts_slack.rpt
write_report cts_timing.rpt {report_checks -path_delay max -scenes slow -group_path_count 5 -format end} \
  {report_checks -path_delay min -scenes fast -group_path_count 5 -format end} \
  {report_checks -path_delay max -scenes slow -path_group clk_core -fields {fanout cap slew input_pin}} \
  {report_checks -path_delay min -scenes fast -path_group clk_core -fields {fanout cap slew input_pin}}
write_report cts_area.rpt report_design_area {report_cell_usage}

global_connect
write_db $::env(BUILD)/cts.odb
