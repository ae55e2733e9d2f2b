source flow/common.tcl

# CORNERS
# The slow libraries come from the common setup and the fast ones join them here, one scene each, so that setup and
# hold are repaired against both at once. The RAM has a typical view only, which serves both scenes.
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_FF_nldm_2201*.lib* $lib_dir/asap7sc7p5t_${group}_${vt}VT_FF_nldm_2111*.lib*] {
      read_liberty $lib
    }
  }
}
define_scene slow -mode default -liberty [lmap lib [get_libs {*_SS_* fakeregfile*}] {get_name $lib}]
define_scene fast -mode default -liberty [lmap lib [get_libs {*_FF_* fakeregfile*}] {get_name $lib}]

read_db $::env(BUILD)/place.odb
prepare_design
read_constraints $::env(SDC)

proc write_slack_report {name} {
  set handle [open $::env(BUILD)/reports/$name w]
  foreach scene {slow fast} {
    foreach delay {max min} {
      foreach clock {clk_core clk_ts pclk clk_shift} {
        set worst 0.0
        set total 0.0
        foreach path [find_timing_paths -path_group $clock -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set worst [expr {min($worst, [$path slack])}]
          set total [expr {$total + [$path slack]}]
        }
        puts $handle [format "%-5s %-4s %-10s wns %8.1f ps  tns %10.1f ps" $scene $delay $clock [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
      }
    }
  }
  close $handle
}

# RAM CLOCK PINS
# The tree builder would give the RAMs a macro tree of their own, clocked well ahead of the registers, so their
# clock pins leave the nets here and join the nearest register leaf once the tree stands.
set ram_clocks {}
foreach inst [macro_instances] {
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend ram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# TREES
# Clock wires are estimated on M5 rather than at the platform's 51 ohm/um, which would size a far deeper tree.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set roots {}
foreach gate $::env(CTS_ROOT_GATES) {
  lappend roots [[[$block findInst $gate] findITerm GCLK] getNet]
}
clock_tree_synthesis -clk_nets [lmap net $roots {$net getName}] \
  -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

# RAM CLOCK LEAVES
# Each RAM clock pin joins the leaf net whose buffer stands nearest to it, found by walking the tree down from its root.
dict for {iterm root} $ram_clocks {
  set pending [list $root]
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffered 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
        set buffered 1
      }
    }
    if {!$buffered} {
      lappend leaves $net
    }
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [expr {$best_distance / 1000.0}] um from its buffer"
}

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Read again with the tree built, so that clocks propagate and port budgets count from the mean register arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
write_report cts_tree.rpt {report_clock_latency -scenes slow} {report_clock_latency -scenes fast} \
  {report_clock_skew -setup} {report_clock_skew -hold}
write_slack_report cts_slack_before.rpt

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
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
