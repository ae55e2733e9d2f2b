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
        set worst [lindex [find_timing_paths -path_group $clock -scenes $scene -path_delay $delay] 0]
        set worst [expr {$worst eq "" ? 0.0 : [$worst slack]}]
        set total 0.0
        foreach path [find_timing_paths -path_group $clock -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set total [expr {$total + [$path slack]}]
        }
        puts $handle [format "%-5s %-4s %-10s wns %8.1f ps  tns %10.1f ps" $scene $delay $clock [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
      }
    }
  }
  close $handle
}

# ROOTS
# Each controller moves beside its clock pin, and its gate stays fixed while the tree is built, since the builder
# otherwise pulls the gate to the middle of its sinks and leaves the switch to drive 100 um of wire. The gates are
# sized up to drive the trunk to the tree's centre themselves, which saves a buffer stage behind the RTL's ICGx1.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set core_bottom [[$block getCoreArea] yMin]
set roots {}
foreach {gate pin} $::env(CTS_ROOTS) {
  set pin_box [[$block findBTerm $pin] getBBox]
  set prefix [string range $gate 0 [string first .u_ $gate]]
  set x [$pin_box xMin]
  foreach inst [$block getInsts] {
    if {[string match ${prefix}u_* [$inst getName]]} {
      $inst setLocation $x $core_bottom
      incr x 1000
    }
  }
  lappend roots [$block findInst $gate]
  [$block findInst $gate] swapMaster $gate_master
}
detailed_placement
foreach gate $roots {
  $gate setPlacementStatus FIRM
}

# SINKS KEPT OFF THE TREE
# The builder would give the RAMs and the configuration clock gate a tree of their own, clocked well ahead of the
# registers, so their clock pins leave the nets here and join the register tree once it stands.
set hung {}
foreach inst [macro_instances] {
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend hung $iterm [list [$iterm getNet] 0]
    $iterm disconnect
  }
}
foreach gate $::env(CTS_INNER_GATES) {
  [$block findInst $gate] swapMaster $gate_master
  set iterm [[$block findInst $gate] findITerm CLK]
  lappend hung $iterm [list [$iterm getNet] 1]
  $iterm disconnect
}

# TREES
# Clock wires are estimated on M5 rather than at the platform's 51 ohm/um, which would size a far deeper tree.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [lmap gate $roots {[[$gate findITerm GCLK] getNet] getName}] \
  -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
foreach gate $roots {
  $gate setPlacementStatus PLACED
}

# SINKS BACK ON THE TREE
# A RAM pin joins the nearest leaf net, and the clock gate the nearest net that drives leaf buffers, so that its own
# delay stands in for a leaf buffer. A RAM pin far from every leaf gets a buffer of its own beside it on the net
# above the leaves.
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
dict for {iterm target} $hung {
  lassign $target root height
  set pending [list $root]
  set levels [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set children {}
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [string match clkbuf_* [$inst getName]]} {
        lappend children [[$inst findITerm Y] getNet]
      }
    }
    if {![llength $children]} {
      dict lappend levels 0 $net
      dict lappend levels 1 [[[$net getFirstOutput] getInst] findITerm A]
    }
    lappend pending {*}$children
  }
  set candidates [dict get $levels 0]
  if {$height == 1} {
    set candidates [lsort -unique [lmap input [dict get $levels 1] {$input getNet}]]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach net $candidates {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$height == 0 && $best_distance > $::env(CTS_RAM_REACH) * 1000} {
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set leaf_name ram_[string map {. _} [[$iterm getInst] getName]]_[$parent getName]
    set leaf_net [$block findNet clknet_$leaf_name]
    if {$leaf_net eq "NULL"} {
      set leaf_net [odb::dbNet_create $block clknet_$leaf_name]
      $leaf_net setSigType CLOCK
      set leaf [odb::dbInst_create $block $buffer_master clkbuf_$leaf_name]
      $leaf setLocation [expr {$pin_x - 4000}] $pin_y
      $leaf setPlacementStatus PLACED
      [$leaf findITerm A] connect $parent
      [$leaf findITerm Y] connect $leaf_net
    }
    $iterm connect $leaf_net
    puts "$name on its own buffer under [$parent getName]"
  } else {
    $iterm connect $best
    puts "$name on [$best getName], [expr {$best_distance / 1000.0}] um from its buffer"
  }
}
global_connect

# LEGALIZATION
detailed_placement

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
