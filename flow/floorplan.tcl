source flow/common.tcl
read_physical_libraries
read_verilog $::env(BUILD)/synth.v
link_design $::env(DESIGN)
prepare_design
read_constraints $::env(SDC)

# NETLIST CLEANUP
# Synthesis buffers only serve its own load model. Each constant input gets its own tie cell, placed beside it.
remove_buffers
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# CORE SIZE
# Flops are counted as the scan flops that replace them in the scan stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set scan_master [$db findMaster $::env(SCAN_CELL)]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQN* [$master getName]] && ![string match *occ_* [$inst getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps are estimated at one per row every tap distance plus both row ends.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set row_height 0.27
set snap 2.16
set area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_height [expr {sqrt($area / $::env(CORE_ASPECT))}]
set tap_count [expr {($core_height / $row_height) * (1.5 * $core_height / $::env(TAP_DISTANCE) + 2)}]
set area [expr {$area + $tap_count * $tap_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_height [expr {$snap * round(sqrt($area / $::env(CORE_ASPECT)) / $snap)}]
set core_width [expr {$snap * round($::env(CORE_ASPECT) * $core_height / $snap)}]

set margin $::env(CORE_MARGIN)
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set handle [open $::env(BUILD)/reports/floorplan_size.rpt w]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "tap_area_um2 %.1f" [expr {$tap_count * $tap_area}]]
puts $handle [format "core_um %.2f x %.2f" $core_width $core_height]
close $handle

# MACROS
# Pipeline RAMs stand as a group on their half's outer edge, frequency-word RAMs at about two thirds of the width,
# NCO phase RAMs in the east corners. The south row mirrors the north row about the centerline.
set macro_width [expr {[[$db findMaster $::env(MACRO_MASTER)] getWidth] / double($dbu)}]
set macro_height [expr {[[$db findMaster $::env(MACRO_MASTER)] getHeight] / double($dbu)}]

# Each macro's bottom lies on a row edge and on the M4 track pitch, so its pins sit on tracks. The core height is a
# multiple of the same 2.16 um step, which leaves 0.96 um above the north row, inside the halo, so no sliver rows remain.
proc snap_down {value} {
  return [expr {floor(($value - $::env(CORE_MARGIN)) / 2.16) * 2.16 + $::env(CORE_MARGIN)}]
}
set north_y [snap_down [expr {$core_top - $macro_height}]]
set south_y $margin

set pitch [expr {ceil(($macro_width + $::env(MACRO_CHANNEL)) / 0.432) * 0.432}]
set pipe_x [snap_down [expr {$margin + $::env(MACRO_PIPE_X) * $core_width}]]
set word_x [snap_down [expr {$margin + $::env(MACRO_WORD_X) * $core_width}]]
set word_x [expr {max($word_x, $pipe_x + 3 * $pitch)}]
set phase_x [expr {$core_right - $macro_width}]

set plan [list \
  *pipe0*state_lo* [expr {$pipe_x}]              $north_y \
  *pipe0*state_hi* [expr {$pipe_x + $pitch}]     $north_y \
  *pipe0*config*   [expr {$pipe_x + 2 * $pitch}] $north_y \
  *fw0*            $word_x                       $north_y \
  *phase0*         $phase_x                      $north_y \
  *pipe1*state_lo* [expr {$pipe_x}]              $south_y \
  *pipe1*state_hi* [expr {$pipe_x + $pitch}]     $south_y \
  *pipe1*config*   [expr {$pipe_x + 2 * $pitch}] $south_y \
  *fw1*            $word_x                       $south_y \
  *phase1*         $phase_x                      $south_y]

set macros [macro_instances]
foreach {pattern x y} $plan {
  set matched {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend matched [$inst getName]
    }
  }
  if {[llength $matched] != 1} {
    error "macro pattern $pattern matches [llength $matched] RAMs: $matched"
  }
  place_macro -macro_name [lindex $matched 0] -location [list $x $y] -orientation R0
}
if {[llength $macros] != [llength $plan] / 3} {
  error "the plan places [expr {[llength $plan] / 3}] RAMs, the netlist has [llength $macros]"
}

# ROWS AND TAPS
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# HOLD BUFFER CHANNELS
# A soft blockage along each RAM's pin edge keeps logic out of the strip where hold repair puts its buffers.
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  create_blockage -soft -region [list [expr {$left - $halo - $::env(MACRO_PIN_KEEPOUT)}] $bottom [expr {$left - $halo}] $top]
}

# PINS
# West: lane 0 on the north half, lane 1 on the south half. East: mapper at mid-height. South: the rest, clocks at the centre.
set die_width [expr {$core_right + $margin}]
set die_height [expr {$core_top + $margin}]
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]
proc span {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

set_io_pin_constraint -pin_names [get_ports {fab0_*}] -region [span left [expr {$middle_y + 2}] [expr {$die_height - 8}]]
set_io_pin_constraint -pin_names [get_ports {fab1_*}] -region [span left 8 [expr {$middle_y - 2}]]
set_io_pin_constraint -pin_names [get_ports {map_*}] -region [span right [expr {$middle_y - 12}] [expr {$middle_y + 12}]]
set_io_pin_constraint -group -order -pin_names [get_ports {clk_shift clk_core clk_ts pclk}] \
  -region [span bottom [expr {$middle_x - 2}] [expr {$middle_x + 2}]]
set_io_pin_constraint -pin_names [get_ports {core_rst_n ts_rst_n presetn ts_sync}] \
  -region [span bottom [expr {$middle_x + 2}] [expr {$middle_x + 8}]]
set_io_pin_constraint -pin_names [get_ports {psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr}] \
  -region [span bottom [expr {$middle_x - 40}] [expr {$middle_x - 2}]]
set_io_pin_constraint -pin_names [get_ports {scan_in[*] scan_out[*] test_mode scan_en}] \
  -region [span bottom [expr {$middle_x + 8}] [expr {$middle_x + 30}]]
place_pins -hor_layers $::env(PIN_LAYERS_WEST_EAST) -ver_layers $::env(PIN_LAYERS_SOUTH) -min_distance 0.144

# MACRO CHECK
# Every RAM is fixed, upright, inside the core, on the manufacturing grid and on a row edge, and overlaps no other.
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
set row_origin [[lindex [$block getRows] 0] getOrigin]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    error "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  if {([$box yMin] - [lindex $row_origin 1]) % $row_pitch} {
    error "macro $name does not sit on a row edge"
  }
  foreach {other left bottom right top} $boxes {
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      error "macro $name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Rows beside a RAM get no tap when shorter than 14 um, so every gap in a RAM row is either none or a full channel.
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
foreach {name left bottom right top} $boxes {
  set gaps [list [expr {$left - [$core xMin]}] [expr {[$core xMax] - $right}]]
  foreach {other other_left other_bottom other_right other_top} $boxes {
    if {$other_bottom < $top && $other_top > $bottom && $other_left >= $right} {
      lappend gaps [expr {$other_left - $right}]
    }
  }
  foreach gap $gaps {
    if {$gap > 0 && $gap < $channel} {
      error "macro $name leaves a gap of [expr {$gap / double($dbu)}] um, under the channel width"
    }
  }
}

write_report floorplan_util.rpt report_design_area
write_db $::env(BUILD)/floorplan.odb
