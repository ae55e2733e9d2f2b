set side $::env(LIBERTY_SIDE)
set corner $::env(LIBERTY_CORNER)
set block_table $::env(LIBERTY_BLOCK_TABLE)
set views $::env(BUILD)/views

# PORT GROUPS
# The ports that carry a budget in the functional mode. Resets and scan_out are bounded by set_max_delay
# -ignore_clock_latency, which leaves out the clock latency that the model folds into its arcs, so they are not compared.
set groups {
  fabric  {fab0_* fab1_*}
  ts_sync ts_sync
  apb_in  {psel penable pwrite paddr[*] pwdata[*]}
  mapper  map_*
  apb_out {prdata[*] pready pslverr}
}

proc fail {message} {
  puts "liberty $::corner: fail, $message"
  exit 1
}

# The time at which the budget puts a group's ports: the arrival at an input, the required time at an output. The
# block counts it from the mean register arrival and the model from its clock pin, so it is read on both sides.
proc external_time {ports delay} {
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set end [lindex [find_timing_paths -from $port -path_delay $delay] 0]
      if {$end ne ""} {
        return [get_property [lindex [get_property $end points] 0] arrival]
      }
    } else {
      set end [lindex [find_timing_paths -to $port -path_delay $delay] 0]
      if {$end ne ""} {
        return [sta::time_sta_ui [$end data_required_time]]
      }
    }
  }
  return ""
}

# One row a port and check: group, port, max or min, worst slack and the group's external time. A port whose net
# reaches no pin has no slack, since OpenSTA gives its vertex a required time of 0.
proc measure_ports {} {
  set rows {}
  foreach {group patterns} $::groups {
    set ports [get_ports $patterns]
    foreach delay {max min} {
      set external [external_time $ports $delay]
      foreach port $ports {
        set name [get_full_name $port]
        set slack [get_property $port slack_$delay]
        if {![string is double -strict $slack] || abs($slack) > 1e20
            || ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
          set slack ""
        }
        lappend rows [list $group $name $delay $slack $external]
      }
    }
  }
  return $rows
}

# BLOCK
# The routed block at the model's corner with its extracted parasitics and the functional constraints, with test_mode
# freed as the timing view does. The corner's libraries are read ahead of the common setup's SS ones, as in the view's
# session. The model carries no on-chip variation, since write_timing_model sets the derates aside while it times the
# block, so both sides are compared without them.
if {$side eq "block"} {
  if {$corner ne "SS"} {
    foreach vt {L SL R} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        set prefix $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}
        foreach lib [glob ${prefix}_nldm_2201*.lib* ${prefix}_nldm_2111*.lib*] {
          read_liberty $lib
        }
      }
    }
  }
  source flow/common.tcl
  define_scene $corner -mode default -liberty [lmap lib [get_libs [list *_${corner}_* fakeregfile*]] {get_name $lib}]
  read_db $::env(BUILD)/final.odb
  prepare_design
  set ::clock_tree_built 1
  read_constraints sdc/$::env(DESIGN)_func.sdc
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_pins {u_occ_core.u_mux.u_pll_leg/B u_occ_ts.u_mux.u_pll_leg/B u_pclk_mux.u_mux/A2}]
  set_case_analysis 0 [get_pins {u_occ_core.u_mux.u_shift_leg/B u_occ_ts.u_mux.u_shift_leg/B u_pclk_mux.u_mux/B2}]
  read_spef $views/$::env(DESIGN).spef
  unset_timing_derate
  set handle [open $block_table.partial w]
  foreach row [measure_ports] {
    puts $handle $row
  }
  close $handle
  file rename -force $block_table.partial $block_table
  exit
}

# MODEL
# The max and min models alone, read as an integrating STA reads them, in a top level that connects each pin to a port
# of the same name. The driver that the constraints name comes from the corner's library, and the RAM library only
# serves the constraints' RAM derate.
suppress_msg 1212
set max_model $::env(LIBERTY_MAX_MODEL)
set min_model $::env(LIBERTY_MIN_MODEL)
foreach file [list $max_model $min_model $block_table] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
set library $::env(PLATFORM_DIR)/lib/NLDM
read_liberty [lindex [glob $library/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2201*.lib*] 0]
read_liberty $library/$::env(MACRO_MASTER).lib
read_liberty -max $max_model
read_liberty -min $min_model
set cell [sta::find_liberty_cell $::env(DESIGN)]
if {$cell eq ""} {
  fail "$max_model has no cell $::env(DESIGN)"
}

set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [$port name]
  set range [expr {[$port is_bus] ? [regsub {^[^\[]*} [$port bus_name] ""] : ""}]
  lappend names $name
  lappend declarations "  [get_property $port direction] $range $name;"
  lappend connections ".$name\($name\)"
}
$ports finish
set top [file rootname $block_table]_top.v
set handle [open $top w]
puts $handle "module $::env(DESIGN)_top ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $::env(DESIGN) u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $top
link_design $::env(DESIGN)_top

# Any warning while the constraints are read, such as a port that the model lacks, stops the check.
set ::clock_tree_built 1
rename ::sta::sta_warn ::sta::sta_warn_original
proc ::sta::sta_warn {id message} {
  ::sta::sta_warn_original $id $message
  fail "reading the functional constraints: STA-$id $message"
}
read_sdc sdc/$::env(DESIGN)_func.sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_original ::sta::sta_warn
unset_timing_derate

# COMPARISON
# The difference of the external times (offset) moves the model's slack onto the block's reference before the two
# are compared. A model slack above the block's is optimism.
set block [dict create]
set handle [open $block_table]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 5} {
    fail "unparsed line in $block_table: $line"
  }
  lassign $line group port delay slack external
  dict set block $port,$delay [list $slack $external]
}
close $handle

# INPUT HOLD CALIBRATION
# write_timing_model times each input from an ideal ramp at the port, which crosses the port's wire faster and with
# more slew than the driver does, and the integrating STA then puts its driver on a lumped pin. Where the port wire is
# long (the APB inputs) the hold checks come out a few ps optimistic. While the views are written, each budgeted
# input's hold checks in the min model are moved by the gap between the model's hold slack under the budget's driver
# and the block's own, so that they hold at that driver.
if {$side eq "calibrate"} {
  set moves [dict create]
  foreach row [measure_ports] {
    lassign $row group port delay slack external
    if {$delay ne "min" || [get_property [get_ports $port] direction] ne "input"} {
      continue
    }
    lassign [dict get $block $port,min] block_slack block_external
    if {($slack eq "") != ($block_slack eq "")} {
      fail "$port hold: timed on one side only (block {$block_slack}, model {$slack})"
    }
    if {$slack ne ""} {
      dict set moves $port [expr {$slack + $block_external - $external - $block_slack}]
    }
  }

  set handle [open $min_model]
  set lines [split [read $handle] \n]
  close $handle
  set written {}
  set moved [dict create]
  set pin ""
  set arc ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set arc ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set arc ""
    } elseif {[regexp {timing_type : hold_(rising|falling);} $line] && [dict exists $moves $pin]} {
      if {[dict exists $moved $pin]} {
        fail "$pin has more than one hold check in [file tail $min_model]"
      }
      dict set moved $pin 0
      set arc hold
    } elseif {$arc eq "hold" && [regexp {^(\s*values\(")([^)]+)("\);)$} $line -> head values tail]} {
      set move [dict get $moves $pin]
      set line $head[subst [regsub -all {[^",\s]+} $values {[format %.5f [expr {\0 + $move}]]}]]$tail
      dict incr moved $pin
    }
    lappend written $line
  }

  set largest 0.0
  set largest_port ""
  dict for {port move} $moves {
    if {![dict exists $moved $port] || [dict get $moved $port] == 0} {
      fail "no hold check of $port found in [file tail $min_model]"
    }
    if {abs($move) >= abs($largest)} {
      set largest $move
      set largest_port $port
    }
  }
  set handle [open $min_model.partial w]
  puts -nonewline $handle [join $written \n]
  close $handle
  file rename -force $min_model.partial $min_model
  puts [format "liberty %s: hold checks of %d inputs moved in %s, largest %+.1f ps at %s" $corner [dict size $moves] \
    [file tail $min_model] $largest $largest_port]
  exit
}

set optimism_limit $::env(LIBERTY_OPTIMISM_PS)
set tolerance $::env(LIBERTY_TOLERANCE_PS)
set misses [dict create]
set summary [dict create]
foreach row [measure_ports] {
  lassign $row group port delay slack external
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  if {![dict exists $block $port,$delay]} {
    dict lappend misses $group "$port $check: not in the block's table"
    continue
  }
  lassign [dict get $block $port,$delay] block_slack block_external
  if {$block_slack eq "" && $slack eq ""} {
    continue
  }
  if {$block_slack eq "" || $slack eq ""} {
    dict lappend misses $group "$port $check: timed on one side only (block {$block_slack}, model {$slack})"
    continue
  }
  set input [expr {[get_property [get_ports $port] direction] eq "input"}]
  set offset [expr {$block_external - $external}]
  set shifted [expr {$slack + ($input == ($delay eq "max") ? -$offset : $offset)}]
  set difference [expr {$shifted - $block_slack}]
  if {$difference > $optimism_limit} {
    dict lappend misses $group [format "%s %s: model optimistic by %.1f ps (block %.1f ps, model %.1f ps)" $port \
      $check $difference $block_slack $shifted]
  } elseif {abs($difference) > $tolerance} {
    dict lappend misses $group [format "%s %s: model off by %+.1f ps (block %.1f ps, model %.1f ps)" $port $check \
      $difference $block_slack $shifted]
  }
  if {![dict exists $summary $group,$check]} {
    dict set summary $group,$check [list 0 $block_slack $shifted $offset 0.0 0.0 $port]
  }
  lassign [dict get $summary $group,$check] count worst_block worst_model offset optimism largest largest_port
  if {abs($difference) >= abs($largest)} {
    set largest $difference
    set largest_port $port
  }
  dict set summary $group,$check [list [incr count] [expr {min($worst_block, $block_slack)}] \
    [expr {min($worst_model, $shifted)}] $offset [expr {max($optimism, $difference)}] $largest $largest_port]
}

# REPORT
puts [format "%-6s %-8s %-5s %5s %10s %10s %10s %10s %10s  %s" corner group check ports "block ps" "model ps" \
  "offset ps" "optimism" "largest" at]
set count 0
foreach {group patterns} $groups {
  foreach check {setup hold} {
    if {![dict exists $summary $group,$check]} {
      dict lappend misses $group "$group $check: no port timed on either side"
      continue
    }
    lassign [dict get $summary $group,$check] ports worst_block worst_model offset optimism largest largest_port
    puts [format "%-6s %-8s %-5s %5d %10.1f %10.1f %10.1f %10.1f %+10.1f  %s" $corner $group $check $ports \
      $worst_block $worst_model $offset $optimism $largest $largest_port]
  }
}
foreach {group patterns} $groups {
  foreach check {setup hold} {
    if {[dict exists $summary $group,$check]} {
      lassign [dict get $summary $group,$check] ports worst_block worst_model offset optimism largest
      puts [format "FIGURE liberty %s %s %s block %.1f ps model %.1f ps optimism %.1f ps largest difference %+.1f ps" \
        $corner $group $check $worst_block $worst_model $optimism $largest]
    }
  }
}

# At most five misses a group are listed, so that every group that misses is seen.
dict for {group lines} $misses {
  incr count [llength $lines]
  foreach miss [lrange $lines 0 4] {
    puts "  $miss"
  }
  if {[llength $lines] > 5} {
    puts "  ... [expr {[llength $lines] - 5}] more in $group"
  }
}
set models "[file tail $max_model] and [file tail $min_model]"
if {$count} {
  fail "$count port checks of $models optimistic by more than $optimism_limit ps or off by more than $tolerance ps"
}
puts "liberty $corner: pass, every budgeted port of $models within $optimism_limit ps of optimism and $tolerance ps\
 of the block"
