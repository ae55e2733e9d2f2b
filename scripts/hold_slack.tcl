source flow/common.tcl
source scripts/hold_endpoints.tcl

set output $::env(HOLD_SLACK_FILE)
if {![regexp {hold_slack_(tree|global_route|final)_(functional|shift)\.txt$} $output match stage view]} {
  error "hold slack: cannot read a stage and view from $output"
}
set sdc [expr {$view eq "functional" ? $::env(SDC) : $::env(SHIFT_SDC)}]

# Each repair is read as it left its stage, so the tree stage is cts.odb in the functional view and test_hold.odb in
# the shift view.
set databases {tree,functional cts tree,shift test_hold global_route,functional global_route
  global_route,shift global_route final,functional final final,shift final}
set staged [file exists $::env(BUILD)/hold.odb]
if {$staged} {
  # From release 1.2 the functional tree-stage repair has a stage of its own, after the shift view's, and the shift
  # view is repaired again at global route.
  dict set databases tree,functional hold
  dict set databases global_route,shift global_route_shift
}
set database $::env(BUILD)/[dict get $databases $stage,$view].odb
foreach file [list $database $sdc] {
  if {![file readable $file]} {
    error "hold slack: $file is missing"
  }
}

# CORNERS AND CONSTRAINTS
define_scenes
read_db $database
prepare_design
set ::clock_tree_built 1
read_constraints $sdc
set block [ord::get_db_block]

# PARASITICS
switch $stage {
  tree {
    # Up to release 1.1 the functional repair ran in the tree stage's own session, after the slew rounds had left
    # the clock wires on M5 figures. From release 1.2 both repairs run in sessions of their own, on the platform's.
    # HOLD_CLOCK_WIRE (M5 or platform) times the tree stage on the other figures, for comparison.
    set clock_wire [expr {$view eq "functional" && !$staged ? "M5" : "platform"}]
    if {[info exists ::env(HOLD_CLOCK_WIRE)] && $::env(HOLD_CLOCK_WIRE) ne ""} {
      set clock_wire $::env(HOLD_CLOCK_WIRE)
    }
    switch $clock_wire {
      M5 {set_wire_rc -clock -layer M5}
      platform {}
      default {error "hold slack: HOLD_CLOCK_WIRE must be M5 or platform, not $clock_wire"}
    }
    puts "hold slack: clock wires on the $clock_wire figures"
    estimate_parasitics -placement
  }
  global_route {
    set guided 0
    foreach net [$block getNets] {
      incr guided [expr {[llength [$net getGuides]] > 0}]
    }
    puts "hold slack: [llength [$block getNets]] nets, $guided with route guides in the database"

    # The estimate reads back the routes that the stage wrote as guides, which gives the stage's own slack report
    # again. A database without them is routed again with the stage's layers. On signoff_08 a new route came out
    # 12.7 ps worse in clk_core setup at SS and 3.0 ps worse in its hold at FF than the stage had seen.
    if {!$guided} {
      set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
      set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
      global_route -congestion_iterations 50
    }
    estimate_parasitics -global_routing
  }
  final {
    if {![file readable $::env(BUILD)/final.spef]} {
      error "hold slack: $::env(BUILD)/final.spef is missing"
    }
    read_spef $::env(BUILD)/final.spef
  }
}
write_slack_report [file rootname [file tail $output]]_summary.rpt

# WORST SLACK PER ENDPOINT
set pins [dict create]
proc endpoint_slacks {delay scene} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
    dict set ::pins $name $pin
  }
  return $slacks
}

set hold [endpoint_slacks min fast]
set setup [expr {$stage eq "final" ? [endpoint_slacks max slow] : [dict create]}]
if {![dict size $hold] || ($stage eq "final" && ![dict size $setup])} {
  error "hold slack: no endpoint found ([dict size $hold] with hold, [dict size $setup] with setup slack)"
}

# CLASSES
set handle [open $output.part w]
puts $handle "endpoint\tclass\thold_fast\tsetup_slow"
foreach name [lsort [dict keys $pins]] {
  set iterm [sta::sta_to_db_pin [dict get $pins $name]]
  if {$iterm ne "" && $iterm ne "NULL"} {
    set class [iterm_class $iterm]
    # A combinational cell's pin is an endpoint only as a clock-gating check.
    if {$class eq "logic input"} {
      set class "clock-gating check"
    }
  } elseif {[$block findBTerm [string map {\\ {}} $name]] ne "NULL"} {
    set class "output port"
  } else {
    close $handle
    error "hold slack: endpoint $name is neither a cell pin nor a port"
  }
  set hold_slack [expr {[dict exists $hold $name] ? [format %.2f [dict get $hold $name]] : "-"}]
  set setup_slack [expr {[dict exists $setup $name] ? [format %.2f [dict get $setup $name]] : "-"}]
  puts $handle "$name\t$class\t$hold_slack\t$setup_slack"
}
close $handle
file rename -force $output.part $output
puts "written $output: [dict size $hold] endpoints with hold, [dict size $setup] with setup slack"
