source flow/common.tcl

# CORNERS
define_scenes

read_db $::env(BUILD)/place.odb
prepare_design
read_constraints $::env(SDC)

# ROOTS
# Each controller moves beside its clock pin, and its gate stays fixed while the tree is built, since the builder
# otherwise pulls the gate to the middle of its sinks and leaves the switch to drive 100 um of wire. The gates are
# sized up to drive the trunk to the tree's centre themselves, which saves a buffer stage behind the RTL's ICGx1.
# A controller's named instances all move, its pulse-state registers with its switch and gate.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set core_bottom [[$block getCoreArea] yMin]
set roots {}
foreach {gate pin} $::env(CTS_ROOTS) {
  set pin_box [[$block findBTerm $pin] getBBox]
  set prefix [string range $gate 0 [string first .u_ $gate]]
  set x [$pin_box xMin]
  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      $inst setLocation $x $core_bottom
      incr x 1000
    }
  }
  lappend roots [$block findInst $gate]
  [$block findInst $gate] swapMaster $gate_master
}
# The controllers' falling-edge registers are clocked through an inverter on the clock port, which synthesis adds
# and names. Global placement puts it among the registers before they move, so it moves to their centre here: in
# signoff_11 three such inverters stayed 45 um from their registers and from the pin, and their clock pins came to
# 163 ps of slew at SS against 60 ps, with 45 um more of port wire on clk_core and clk_ts.
foreach port $::env(CTS_PORTS) {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inverter [$iterm getInst]
    if {![string match INV* [[$inverter getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach load [[[$inverter findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
    if {![llength $loads]} {
      continue
    }
    foreach load $loads {
      if {![[$load getMaster] isSequential] || [string match ICG* [[$load getMaster] getName]]} {
        error "$port: [$inverter getName] drives [$load getName] ([[$load getMaster] getName]), not only registers"
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex [$load getLocation] 0}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex [$load getLocation] 1}]] / [llength $loads]}]
    $inverter setLocation $x $y
    puts "$port: clock inverter [$inverter getName] moved to its [llength $loads] registers"
  }
}
detailed_placement
foreach gate $roots {
  $gate setPlacementStatus FIRM
}

# REGISTERS ON A CLOCK PORT
# The controllers' synchronizers and the test sequencer are clocked straight from the raw clock ports, ahead of the
# switches. Each port gets one buffer in front of its registers, so that every register is clocked through a tree.
set port_buffer_master $::env(CTS_PORT_BUFFER)
foreach port $::env(CTS_PORTS) {
  set net [[$block findBTerm $port] getNet]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]
        && ![string match ICG* [$master getName]]} {
      lappend loads [sta::find_pin [[$iterm getInst] getName]/CLK]
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $loads]} {
    set count [llength $loads]
    insert_buffer -buffer_cell $port_buffer_master -net [$net getName] -load_pins $loads \
      -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] \
      -buffer_name clkbuf_port_$port -net_name clknet_port_$port
    puts "$port: $count registers behind clkbuf_port_$port"
  }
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

# CLOCK GATES AS LEAF DRIVERS
# Every clock gate outside the controllers drives registers of one domain: the load gates that stand in for hold
# muxes and the configuration gate. They are found by cell type. Each is sized like a leaf buffer, and one whose
# registers exceed a gated leaf (CTS_CLUSTER_SIZE sinks within CTS_GATE_CLUSTER_DIAMETER um) is cloned, one clone a
# placement cluster of its registers, on the same clock, enable and test enable. While the tree is built, a plain
# flop stands in for each gate at its place, so that the builder reaches the gates as it reaches the registers. Each
# gate then takes its stand-in's leaf buffer's input, so that it stands at a leaf buffer's depth with no buffer below.
set controllers {}
foreach {gate pin} $::env(CTS_ROOTS) {
  lappend controllers [string range $gate 0 [string first .u_ $gate]]u_*
}
proc is_controller_cell {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set leaf_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![is_controller_cell [$inst getName] $controllers]} {
    lappend leaf_gates $inst
  }
}
if {![llength $leaf_gates]} {
  error "no clock gate outside the clock controllers"
}

# Sinks {iterm x y} are cut along the longer side of their box into as many parts as the cluster size needs, and a
# part wider than the cluster diameter is cut again.
proc cluster_sinks {sinks} {
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {int(ceil($count / double($::env(CTS_CLUSTER_SIZE))))}]
  if {$parts <= 1} {
    if {max($width, $height) <= $::env(CTS_GATE_CLUSTER_DIAMETER) * 1000 || $count < 2} {
      return [list $sinks]
    }
    set parts 2
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set first [expr {int(round($count * ($parts / 2) / double($parts)))}]
  return [concat [cluster_sinks [lrange $sorted 0 [expr {$first - 1}]]] [cluster_sinks [lrange $sorted $first end]]]
}

set proxy_master [[ord::get_db] findMaster $::env(CTS_PROXY_CELL)]
set proxies {}
set clones 0
set gate_report [open $::env(BUILD)/reports/cts_gates.rpt w]
foreach gate $leaf_gates {
  $gate swapMaster $gate_master
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set clusters [cluster_sinks $sinks]
  set members [list $gate]
  set first [lindex $clusters 0]
  $gate setLocation [expr {[tcl::mathop::+ {*}[lmap sink $first {lindex $sink 1}]] / [llength $first]}] \
    [expr {[tcl::mathop::+ {*}[lmap sink $first {lindex $sink 2}]] / [llength $first]}]
  for {set k 1} {$k < [llength $clusters]} {incr k} {
    set clone [odb::dbInst_create $block $gate_master [$gate getName]_c$k]
    set clone_net [odb::dbNet_create $block [$output getName]_c$k]
    $clone_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach sink [lindex $clusters $k] {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $clone_net
      incr sum_x $x
      incr sum_y $y
    }
    set size [llength [lindex $clusters $k]]
    $clone setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
    $clone setPlacementStatus PLACED
    lappend members $clone
    incr clones
  }
  puts $gate_report [format "%-60s %4d sinks %2d gates: %s" [$gate getName] [llength $sinks] [llength $clusters] \
    [join [lmap cluster $clusters {llength $cluster}] " "]]
  foreach member $members {
    set clock_pin [$member findITerm CLK]
    set proxy [odb::dbInst_create $block $proxy_master cts_proxy_[llength $proxies]]
    $proxy setLocation {*}[$member getLocation]
    $proxy setPlacementStatus PLACED
    [$proxy findITerm CLK] connect [$clock_pin getNet]
    $clock_pin disconnect
    lappend proxies $member $proxy
  }
}
puts $gate_report "gates [llength $leaf_gates], clones $clones"
close $gate_report
puts "clock gates as leaf drivers: [llength $leaf_gates] gates and $clones clones"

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

# GATES UP ONE LEVEL
foreach {member proxy} $proxies {
  set leaf_net [[$proxy findITerm CLK] getNet]
  set parent $leaf_net
  set driver [[$leaf_net getFirstOutput] getInst]
  if {[string match clkbuf_* [$driver getName]]} {
    set parent [[$driver findITerm A] getNet]
  }
  odb::dbInst_destroy $proxy
  [$member findITerm CLK] connect $parent
}
puts "gates moved up to the leaf buffers' nets: [expr {[llength $proxies] / 2}]"

# SINKS BACK ON THE TREE
# Each RAM clock pin loads its net with 25 fF, as much as 50 flops, so a RAM gets a buffer of its own beside its pins,
# on the net above the nearest leaf, at the leaves' depth. With both pins on one BUFx12 its output read 57.9 ps at SS,
# so the RAM buffer is a BUFx16f. On a leaf net beside 50 flops it raised the flops' clock
# slew to 129 ps at TT (route_02). The clock gate joins the nearest net that drives leaf buffers, so that its own
# delay stands in for a leaf buffer.
set buffer_master [[ord::get_db] findMaster $::env(CTS_RAM_BUFFER)]
set tree_levels [dict create]
dict for {iterm target} $hung {
  lassign $target root height
  set pending [expr {[dict exists $tree_levels $root] ? {} : [list $root]}]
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
  # The levels of a tree are found once, and again after a RAM buffer joins it.
  if {[dict exists $tree_levels $root]} {
    set levels [dict get $tree_levels $root]
  } else {
    dict set tree_levels $root $levels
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
  if {$height == 0} {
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
      set tree_levels [dict create]
    }
    $iterm connect $leaf_net
    puts "$name on its own buffer under [$parent getName]"
  } else {
    $iterm connect $best
    puts "$name on [$best getName], [expr {$best_distance / 1000.0}] um from its buffer"
  }
}
global_connect

# The stand-ins are gone, and the timing engine still holds their pins in this session, so the tree is written and
# the stage goes on in a session of its own.
write_db $::env(BUILD)/cts_tree.odb
