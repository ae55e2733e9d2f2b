set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

foreach name {BUILD CHECK_DB MACRO_MASTER CORE_UTILIZATION UTILIZATION_MAX CORE_ASPECT MACRO_HALO SCAN_CHAINS
              SLVT_SHARE_MAX ROUTING_LAYERS CLOCK_LAYERS PIN_LAYERS_WEST_EAST PIN_LAYERS_SOUTH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setting $name is missing"
    exit 1
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# UTILIZATION
set cell_area 0.0
set macros {}
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    lappend cells $inst
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
if {![llength $cells]} {
  fail "the database holds no standard cells"
  exit 1
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
puts [format "utilization %.1f%% of a %.2f x %.2f um core" $utilization $core_width $core_height]
if {$utilization < $::env(CORE_UTILIZATION) - 2 || $utilization > $::env(UTILIZATION_MAX)} {
  fail [format "utilization %.1f%% lies outside %s%% to %s%%" $utilization [expr {$::env(CORE_UTILIZATION) - 2}] $::env(UTILIZATION_MAX)]
}
if {abs($core_width / $core_height - $::env(CORE_ASPECT)) > 0.03 * $::env(CORE_ASPECT)} {
  fail [format "core aspect %.3f is not %s" [expr {$core_width / $core_height}] $::env(CORE_ASPECT)]
}
set share [expr {100.0 * $slvt / [llength $cells]}]
puts [format "SLVT %d of %d cells, %.1f%%" $slvt [llength $cells] $share]
if {$share > $::env(SLVT_SHARE_MAX)} {
  fail [format "SLVT share %.1f%% is over %s%%" $share $::env(SLVT_SHARE_MAX)]
}

# MACROS
if {[llength $macros] != 10} {
  fail "[llength $macros] RAMs placed, 10 planned"
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
    fail "macro [$inst getName] is a [[$inst getMaster] getName]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro [$inst getName] stands [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# KEEP-OUTS
# No standard cell lies on a RAM or its halo, and each RAM has a soft blockage along its pin edge.
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      fail "cell [$inst getName] lies in the halo of $name"
      break
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]
        && [$area xMin] <= $edge + $halo && [$area xMax] >= $edge - $halo} {
      set found 1
    }
  }
  if {!$found} {
    fail "macro [$inst getName] has no soft blockage along its pin edge"
  }
}

# PIN SIDES
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set west_layers $::env(PIN_LAYERS_WEST_EAST)
set south_layers $::env(PIN_LAYERS_SOUTH)
set rules {
  fab0_*     west  north
  fab1_*     west  south
  map_*      east  middle
  clk_*      south centre
  pclk       south centre
  *          south any
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  foreach {pattern want where} $rules {
    if {[string match $pattern $name]} {
      break
    }
  }
  if {$side ne $want} {
    fail "port $name is on the $side side, planned $want"
    continue
  }
  set allowed [expr {$side in {west east} ? $west_layers : $south_layers}]
  if {$layer ni $allowed} {
    fail "port $name is on $layer, planned $allowed"
  }
  set placed ok
  switch $where {
    north { if {$y < $middle_y} { set placed wrong } }
    south { if {$y > $middle_y} { set placed wrong } }
    middle { if {abs($y - $middle_y) > 0.2 * [$die dy]} { set placed wrong } }
    centre { if {abs($x - $middle_x) > 5 * $dbu} { set placed wrong } }
  }
  if {$placed ne "ok"} {
    fail "port $name is not on the $where part of the $side edge"
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[k] through SI pins to scan_out[k], inside one clock domain, balanced against the other
# chains of its domain, and does not end on a synchronizer's first stage.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match *u_occ_core* [$source getName]] || [string match *u_occ_ts* [$source getName]]
        || [string match *u_pclk_mux* [$source getName]]} {
      return [lindex [split [$source getName] .] 0]
    }
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CLKBUF* $master] || [string match HB* $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return "[$source getName] ($master)"
    }
  }
}

# Scan inputs and ports reached from a net, through any buffers that repair put in.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

set scan_flops 0
foreach inst $cells {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
set lengths {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $index has no scan ports"
    continue
  }
  set loads [scan_loads [$port getNet]]
  set length 0
  set domain ""
  set last ""
  while {1} {
    set flops [lsearch -all -inline -not -glob $loads *dbBTerm*]
    if {[llength $flops] != 1} {
      break
    }
    set next [lindex $flops 0]
    set root [clock_root $next]
    if {$domain eq ""} {
      set domain $root
    } elseif {$root ne $domain} {
      fail "chain $index leaves $domain for $root at [$next getName]"
    }
    incr length
    set last $next
    if {$length > $scan_flops} {
      fail "chain $index loops"
      break
    }
    set loads [scan_loads [[$next findITerm QN] getNet]]
  }
  if {[llength [lsearch -all -not -glob $loads *dbBTerm*]] > 1} {
    fail "chain $index forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
  }
  if {$out ni $loads} {
    fail "chain $index does not end at scan_out\[$index\]"
  }
  if {$last ne "" && [string match *sync_stage1* [$last getName]]} {
    fail "chain $index ends on the synchronizer stage [$last getName]"
  }
  dict lappend lengths $domain $length
  incr chained $length
  puts "chain $index $domain $length"
}
if {$chained != $scan_flops} {
  fail "$chained flops are on chains, $scan_flops scan flops placed"
}
dict for {domain counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fail "chains of $domain are not balanced: $counts"
  }
}

# ROUTING LAYERS
# Signals, clocks and ports stay on M1 to M7, and the supply pins are the M7 straps.
set allowed {M1 M2 M3 M4 M5 M6 M7}
foreach setting {ROUTING_LAYERS CLOCK_LAYERS} {
  foreach layer [split $::env($setting) -] {
    if {$layer ni $allowed} {
      fail "$setting reaches $layer"
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {[string match M* $layer] && $layer ni $allowed} {
        fail "supply net [$net getName] has a wire on $layer"
        break
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          if {[[$pin_box getTechLayer] getName] ne "M7"} {
            fail "supply pin [$bterm getName] lies on [[$pin_box getTechLayer] getName]"
            break
          }
        }
      }
    }
  }
}

if {[llength $failures]} {
  puts "floorplan check failed: [llength $failures] findings"
  exit 1
}
puts "floorplan check passed"
