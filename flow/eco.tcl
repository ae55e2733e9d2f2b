source flow/common.tcl

# ECO ON THE ROUTED DATABASE
# One mode's constraints per run (ECO_SDC), since one session holds one set: the functional view first, then the
# shift view. Timing is judged on extracted parasitics at the slow and fast corners; if nothing misses, the database
# passes on unchanged.
set name $::env(ECO_NAME)
define_scenes
read_db $::env(BUILD)/$::env(ECO_INPUT).odb
prepare_design
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)

# The parasitics come from the stage before, extracted after its database was written, since a database written
# after extraction in the same session loses the router's patches.
read_spef $::env(BUILD)/$::env(ECO_INPUT).spef
write_slack_report ${name}_slack_before.rpt
set hold_misses [missing_endpoints min]
set setup_misses [missing_endpoints max]
set slew_misses [sta::max_slew_violation_count]
puts "$name before: $hold_misses hold and $setup_misses setup misses over both scenes, $slew_misses pins over a slew limit"

# CLOCK SLEW
# Clock nets whose worst sink slew at the slow corner exceeds ECO_CLOCK_SLEW_PS. In signoff_01 four nets stood out,
# at 84 to 103 ps at SS where the other leaves stayed under 64 ps, and broke the 60 ps clock-pin slew limit at TT:
# the configuration clock gate's own net (57 registers, no buffer under the gate) and three leaves. Only nets driven
# by a clock buffer or clock gate count; the tree is the same in every view, so the functional ECO alone splits them.
set block [ord::get_db_block]
set slow_nets {}
if {$::env(ECO_CLOCK_SPLIT)} {
  set slow_nets [slow_clock_nets $::env(ECO_CLOCK_SLEW_PS)]
}

# ECO_FORCE repairs hold to ECO_HOLD_MARGIN even where nothing misses, for the patch trial.
set force [expr {[info exists ::env(ECO_FORCE)] && $::env(ECO_FORCE)}]
if {!$force && $hold_misses == 0 && $setup_misses == 0 && $slew_misses == 0 && ![llength $slow_nets]} {
  file copy -force $::env(BUILD)/$::env(ECO_INPUT).spef $::env(BUILD)/$name.spef
  file mtime $::env(BUILD)/$name.spef [clock seconds]
  file copy -force $::env(BUILD)/$::env(ECO_INPUT).odb $::env(BUILD)/$name.odb
  file mtime $::env(BUILD)/$name.odb [clock seconds]
  exit
}

# REPAIR
# Only new and resized cells may move: every other cell is locked around legalization.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The incremental global route takes the layers and the capacity adjustment of the global-route stages. The layers
# are kept in the database; the adjustment is a setting of the session.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# A slow net is mended as at the tree and functional hold stages (mend_clock_net): a net over gates or registers is
# split, and a trunk net's buffer is sized up in place, one size at a time while the net stays over the threshold on
# the stage's parasitics, since a split there loads the net above.
set split_nets {}
foreach net $slow_nets {
  if {[string match *split* [mend_clock_net $net $::env(ECO_CLOCK_SLEW_PS)]]} {
    lappend split_nets $net
  }
}
global_connect
if {[llength $slow_nets]} {
  set hold_misses [missing_endpoints min]
  set setup_misses [missing_endpoints max]
  puts "$name after the clock splits: $hold_misses hold and $setup_misses setup misses over both scenes"
}
# Slew first, since its buffers move the paths that setup and hold repair read.
if {$slew_misses} {
  repair_design -slew_margin $::env(SLEW_MARGIN)
  set setup_misses [missing_endpoints max]
  set hold_misses [missing_endpoints min]
}
if {$setup_misses} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
}
if {$hold_misses || $force} {
  foreach cell $::env(ECO_HOLD_CELLS) {
    repair_hold_with $cell $::env(ECO_HOLD_MARGIN)
  }
}
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[dict exists $masters $inst_name] && [dict get $masters $inst_name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
# A new cell keeps one site clear of the old cells on each side. Legalized against an old cell, it spoiled the access
# points on which that cell's kept wires land, and the router then stopped on the old pin (DRT-1231).
if {[llength $changed]} {
  set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] \
    -left $::env(ECO_PADDING_SITES) -right $::env(ECO_PADDING_SITES)
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "$name: [llength $changed] new or resized cells"
if {![llength $changed]} {
  puts "$name: no cell changed, so the database passes on unchanged"
  file copy -force $::env(BUILD)/$::env(ECO_INPUT).spef $::env(BUILD)/$name.spef
  file mtime $::env(BUILD)/$name.spef [clock seconds]
  file copy -force $::env(BUILD)/$::env(ECO_INPUT).odb $::env(BUILD)/$name.odb
  file mtime $::env(BUILD)/$name.odb [clock seconds]
  exit
}

# REROUTE
# The wires of every net on a new or resized cell are taken up, and so are those of the cells beside them in their
# own and the adjacent rows: legalization puts new cells against old ones, and the router then found no access to
# an old neighbour's pin on a net that was not rerouted (DRT-1231).
# A neighbour's clock and scan-enable nets reach thousands of pins, and routing them again took the router from a
# patch to a whole new route, so only nets of at most ECO_MAX_NET_PINS pins are taken up for neighbours.
# A net of the clock network: marked as a clock, under a non-default rule, driven by a pin that the timer counts in
# a clock network, or joined to a port. Not every net of the trees carries the clock mark, and in signoff_11a the
# route kept markers between the rails and such nets (clknet_0_core_clk, ts_clk and apb_clk among them).
proc clock_tree_net {net} {
  if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [llength [$net getBTerms]]} {
    return 1
  }
  set out [$net getFirstOutput]
  if {$out eq "NULL"} {
    return 0
  }
  set pin [sta::find_pin "[[$out getInst] getName]/[[$out getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "the timer has no pin [[$out getInst] getName]/[[$out getMTerm] getName]"
  }
  return [sta::is_clock $pin]
}
proc destroy_wires {insts {max_pins 0}} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$max_pins && ([clock_tree_net $net] || [llength [$net getITerms]] > $max_pins)} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  dict for {net_name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set reach [expr {$::env(ECO_NEIGHBOUR_UM) * 1000}]
set touched [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $rows $y]} {
      continue
    }
    foreach entry [dict get $rows $y] {
      lassign $entry x_min x_max other
      if {$x_max >= [$box xMin] - $reach && $x_min <= [$box xMax] + $reach} {
        dict set touched [$other getName] $other
      }
    }
  }
}
# A split net loses its old wire too, which still reaches the sinks that moved.
foreach net $split_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted [expr {[destroy_wires $changed] + [destroy_wires [dict values $touched] $::env(ECO_MAX_NET_PINS)]}]
puts "$name: [llength $changed] new or resized cells, [dict size $touched] cells with their neighbours, $rerouted nets to route again"
global_route -end_incremental -verbose
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# A pin that the router still cannot reach stops it (DRT-1231): its cell's nets are taken up too, and the router
# runs again, at most ECO_ROUTE_TRIES times. In signoff_02's first attempt every retry stopped on another pin, two
# or three passes in, and the third ran 64 passes and kept 106 markers, so after the last retry, or at once with
# ECO_ROUTE_TRIES at 0, every signal wire is taken up and the whole block is routed again on the global routes, as
# the detailed-route stage does.
proc take_up_all_wires {} {
  set taken 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  return $taken
}
# With ECO_ROUTE_TRIES at 0 the block is routed again at once.
set full_route 0
if {$::env(ECO_ROUTE_TRIES) == 0} {
  set full_route 1
  puts "$name: every signal wire taken up ([take_up_all_wires] nets), the block is routed again"
}
# Without ECO_FALLBACK a patch that does not route incrementally is dropped, for the patch trial.
set fallback [expr {![info exists ::env(ECO_FALLBACK)] || $::env(ECO_FALLBACK)}]
for {set try 1} {1} {incr try} {
  set start [clock seconds]
  # tee takes the command as it stands, so the report path is substituted here.
  set failed [catch {tee -variable route_log "detailed_route -output_drc $::env(BUILD)/reports/${name}_drc.rpt -verbose 1"} message]
  puts "$name: routing try $try took [expr {[clock seconds] - $start}] s"
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {!$fallback && ($try >= $::env(ECO_ROUTE_TRIES) || ![llength $pins])} {
    set full_route 1
  }
  if {($try >= $::env(ECO_ROUTE_TRIES) || ![llength $pins]) && !$full_route} {
    set full_route 1
    puts "$name: try $try stopped ($message); every signal wire taken up ([take_up_all_wires] nets), the block is\
      routed again"
    continue
  }
  if {$full_route} {
    # The patch could not be routed, so the routed database passes on unchanged and its misses stand.
    puts "$name: ECO NOT APPLIED: detailed routing failed on try $try ($message); $hold_misses hold and\
      $setup_misses setup misses remain"
    file copy -force $::env(BUILD)/$::env(ECO_INPUT).spef $::env(BUILD)/$name.spef
    file mtime $::env(BUILD)/$name.spef [clock seconds]
    file copy -force $::env(BUILD)/$::env(ECO_INPUT).odb $::env(BUILD)/$name.odb
    file mtime $::env(BUILD)/$name.odb [clock seconds]
    exit
  }
  set stuck {}
  foreach {match pin} $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$name: the router names an unknown cell $inst_name"
    }
    lappend stuck $inst
  }
  puts "$name: try $try stopped on [llength $stuck] pins without access; [destroy_wires $stuck $::env(ECO_MAX_NET_PINS)] more nets to route again"
}
# Router markers left after the patch would be worse than the misses that it mends. The router writes its report
# at the end of every route, empty where nothing is left.
proc router_markers {report} {
  if {![file exists $report]} {
    error "the router wrote no report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {$markers} {
    # Types and layers of what is left, and how many lie within 5 um of a cell that the ECO changed, for the log.
    set kinds [dict create]
    set near 0
    set kind ""
    foreach line [split $text \n] {
      if {[regexp {violation type:\s*(\S+)} $line match found]} {
        set kind $found
      } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                   $line match x0 y0 x1 y1 layer]} {
        dict incr kinds "$kind on $layer"
        foreach inst $::changed {
          set box [$inst getBBox]
          if {[$box xMin] / 1000.0 - 5 <= $x1 && [$box xMax] / 1000.0 + 5 >= $x0
              && [$box yMin] / 1000.0 - 5 <= $y1 && [$box yMax] / 1000.0 + 5 >= $y0} {
            incr near
            break
          }
        }
      }
    }
    dict for {kind count} $kinds {
      puts "router markers: $count $kind"
    }
    puts "router markers: $near of $markers within 5 um of a new or resized cell"
  }
  return $markers
}
set markers [router_markers $::env(BUILD)/reports/${name}_drc.rpt]
puts "$name: [expr {$full_route ? "whole-block" : "incremental"}] route left $markers router markers"
if {$markers && !$full_route && $fallback} {
  puts "$name: every signal wire taken up ([take_up_all_wires] nets), the block is routed again"
  set full_route 1
  set start [clock seconds]
  detailed_route -output_drc $::env(BUILD)/reports/${name}_drc.rpt -verbose 1
  puts "$name: whole-block route took [expr {[clock seconds] - $start}] s"
  set markers [router_markers $::env(BUILD)/reports/${name}_drc.rpt]
}
if {$markers} {
  puts "$name: ECO NOT APPLIED: $markers router markers remain; $hold_misses hold and $setup_misses setup misses remain"
  # The routed patch is kept beside the stage's outputs for inspection.
  write_db $::env(BUILD)/${name}_not_applied.odb
  file copy -force $::env(BUILD)/$::env(ECO_INPUT).spef $::env(BUILD)/$name.spef
  file mtime $::env(BUILD)/$name.spef [clock seconds]
  file copy -force $::env(BUILD)/$::env(ECO_INPUT).odb $::env(BUILD)/$name.odb
  file mtime $::env(BUILD)/$name.odb [clock seconds]
  exit
}
check_antennas -report_file $::env(BUILD)/reports/${name}_antenna.rpt
global_connect
write_db $::env(BUILD)/$name.odb

# TIMING AFTER THE ECO
extract_routed_parasitics $::env(BUILD)/$name.spef
write_slack_report ${name}_slack.rpt
write_hold_left_report ${name}_hold_left.rpt $::env(ECO_HOLD_MARGIN)
puts "$name after: [missing_endpoints min] hold and [missing_endpoints max] setup misses over both scenes,\
  [sta::max_slew_violation_count] pins over a slew limit"
write_report ${name}_timing.rpt {report_checks -path_delay min -scenes fast -group_path_count 5 -format end} \
  {report_checks -path_delay min -scenes slow -group_path_count 5 -format end} \
  {report_checks -path_delay max -scenes slow -group_path_count 5 -format end}
