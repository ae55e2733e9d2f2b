set kind $::env(VIEW_KIND)
set views $::env(BUILD)/views
file mkdir $views

# LIBRARIES
# write_timing_model copies the header of the first library read, so a Liberty view reads its own corner's libraries
# ahead of the common setup's SS ones, to give the TT and FF models their own process, voltage and temperature.
if {$kind eq "liberty" && $::env(VIEW_CORNER) ne "SS"} {
  set corner $::env(VIEW_CORNER)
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

# ABSTRACT AND PARASITICS
if {$kind eq "physical"} {
  read_db $::env(BUILD)/final.odb
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
  extract_routed_parasitics $views/$::env(DESIGN).spef
  exit
}

# MODE CONSTRAINTS
# Written as read, one mode a session, since a second mode read on top would add to the first. The SPEF comes first,
# so that the reference registers of the port budgets are picked on the routed arrivals.
if {$kind eq "constraints"} {
  read_db $::env(BUILD)/final.odb
  prepare_design
  read_spef $views/$::env(DESIGN).spef
  set ::clock_tree_built 1
  set sdc sdc/$::env(DESIGN)_$::env(VIEW_MODE).sdc

  # OpenSTA passes no rising edge through a clock gate whose enable (ENA or SE) is held at 1, which leaves every
  # register behind it unclocked and moves the port budgets' reference registers to the synchronizers ahead of the
  # gates. The pins that each mode holds at 1 are declared don't-care before the constraints are read, so that the
  # clock passes as it does in the circuit. The view carries these lines for the integrating STA.
  # In shift, scan_en holds the test enable of every gate outside the clock controllers at 1: the load gates and
  # their clones from the tree stage, and the configuration gate. They are found by cell type.
  set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA || lib_pin_name == SE"]
  set register_gate_se {}
  foreach pin $gate_pins {
    if {[get_property $pin lib_pin_name] eq "SE" && ![string match u_occ_* [get_full_name $pin]]
        && ![string match u_pclk_mux.* [get_full_name $pin]]} {
      lappend register_gate_se $pin
    }
  }
  set held_open [dict create \
    func {u_occ_core.u_pulse_gate.u_icg/ENA u_occ_ts.u_pulse_gate.u_icg/ENA u_pclk_mux.u_gate.u_icg/ENA} \
    shift {} \
    capture {}]
  foreach pattern [dict get $held_open $::env(VIEW_MODE)] {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      error "views: no clock gate pin $pattern"
    }
    set_logic_dc $pins
  }
  if {$::env(VIEW_MODE) eq "shift"} {
    if {![llength $register_gate_se]} {
      error "views: no register clock gate outside the clock controllers"
    }
    set_logic_dc $register_gate_se
  }

  read_constraints $sdc

  # A gate that the mode holds open and that is not in the list stops the session.
  sta::worst_slack_cmd max
  foreach pin $gate_pins {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      error "views: [get_full_name $pin] is held at 1 in $::env(VIEW_MODE) but not declared don't-care"
    }
  }
  write_sdc -no_timestamp $views/$::env(DESIGN)_$::env(VIEW_MODE).sdc
  exit
}

# CORNER
# One corner a session: with several loaded, the fast view would take the slow clock-to-output and hide hold at the top.
set corner $::env(VIEW_CORNER)
define_scene $corner -mode default -liberty [lmap lib [get_libs [list *_${corner}_* fakeregfile*]] {get_name $lib}]
read_db $::env(BUILD)/final.odb
prepare_design

# FUNCTIONAL CONSTRAINTS
set ::clock_tree_built 1
read_constraints sdc/$::env(DESIGN)_func.sdc

# OpenSTA passes no rising edge through a clock gate whose enable is held at 1, and test_mode at 0 holds the pulse
# gates and the APB gate so, which leaves every register behind them unclocked. test_mode is freed, and the clock
# switches and the APB mux keep the values that it gave them.
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_pins {u_occ_core.u_mux.u_pll_leg/B u_occ_ts.u_mux.u_pll_leg/B u_pclk_mux.u_mux/A2}]
set_case_analysis 0 [get_pins {u_occ_core.u_mux.u_shift_leg/B u_occ_ts.u_mux.u_shift_leg/B u_pclk_mux.u_mux/B2}]

read_spef $views/$::env(DESIGN).spef

# CLOCK-TO-OUTPUT ARRIVALS
# Timed without derates, as write_timing_model times the block, and with the constraints' drivers still on the inputs.
# OpenSTA keeps each net's reduced parasitics when an output load changes, so the SPEF is read again after each load
# change.
proc output_arrivals {} {
  sta::worst_slack_cmd max
  set found [dict create]
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach delay {min max} {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${delay}_$edge]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
          dict set found [get_full_name $port] $delay $edge $arrival
        }
      }
    }
  }
  return $found
}

unset_timing_derate
set loads [dict create]
foreach port [all_outputs] {
  dict set loads [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
}
set loaded [output_arrivals]

# The chip's STA starts each clock-to-output arc where its own driver leaves the clock pin, so the arrivals are counted
# from the clock port's driver output in the block. OpenSTA puts the driver delay on the port's net, so it is read at
# the earliest of the port's loads.
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    set sinks [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    foreach delay {min max} {
      foreach edge {rise fall} {
        set times {}
        foreach sink $sinks {
          set arrival [get_property $sink arrival_${delay}_$edge]
          if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
            lappend times $arrival
          }
        }
        if {[llength $times]} {
          dict set clock_ports $name $delay $edge [tcl::mathfunc::min {*}$times]
        }
      }
    }
  }
}

dict for {name times} $clock_ports {
  puts [format "%-14s clock driver %s" $name [dict map {delay edges} $times {dict map {edge time} $edges {format %.2f $time}}]]
}

# INPUT SETUP CHECKS
# write_timing_model times each setup check against the capture clock's latency from an ideal ramp at the clock port,
# which holds the clock port's wire and the slower edge that it gives at the first gates, while the chip's driver
# already loads that wire in the pin's capacitance. The latency of every input's worst setup path is therefore also
# taken with the drivers in place and counted from the clock port's driver output, as for the clock-to-output tables,
# and each check is moved by the difference. The data side is left as written, since a data port's only load can sit
# at the far end of the port wire, where its arrival no longer shows the driver's output.
proc capture_latencies {driven} {
  sta::worst_slack_cmd max
  set found [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $::clock_ports $name]} {
      continue
    }
    foreach edge {rise fall} {
      set end [lindex [find_timing_paths -path_delay max -${edge}_from $port] 0]
      if {$end eq "" || ![$end is_check]} {
        continue
      }
      set clock_port [get_full_name [lindex [get_property [$end target_clk] sources] 0]]
      set clock_edge [string map {^ rise v fall} [[$end target_clk_edge] transition]]
      set latency [sta::time_sta_ui [$end target_clk_delay]]
      if {$driven} {
        set latency [expr {$latency - [dict get $::clock_ports $clock_port min $clock_edge]}]
      }
      dict set found [list $name $clock_port $clock_edge $edge] $latency
    }
  }
  return $found
}
set driven_latencies [capture_latencies 1]

set_load 0 [all_outputs]
read_spef $views/$::env(DESIGN).spef
set unloaded [output_arrivals]
dict for {name load} $loads {
  set_load $load [get_ports $name]
}

# PORT DRIVERS
# The integrating STA puts the neighbour's driver on the model's pins itself, so the model must leave it out: kept
# in, the clock port's driver would count twice in every arc. Each input keeps the slew that its driver gives it, so
# that the first stages are timed as in the block. OpenSTA has no command that removes a driving cell, so each is set
# again without a cell, which leaves the port to its input transition.
set slews {}
foreach port [all_inputs] {
  foreach delay {max min} {
    foreach edge {rise fall} {
      lappend slews $port $delay $edge [get_property $port slew_${delay}_$edge]
    }
  }
}

foreach {port delay edge slew} $slews {
  set_input_transition -$delay -$edge $slew $port
}
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL [sta::parse_rise_fall_flags {}] [sta::parse_min_max_all_flags {}]
}
read_spef $views/$::env(DESIGN).spef
set ideal_latencies [capture_latencies 0]

# TIMING MODELS
set model $::env(DESIGN)_$corner
write_timing_model -scene $corner -library_name ${model}_max -cell_name $::env(DESIGN) $views/${model}_max.lib

proc interpolate {axis values x} {
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $axis $i+1]} {incr i} {}
  lassign [lrange $axis $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# MAX AND MIN MODELS
# write_timing_model keeps only the late clock-to-output arrival, which passes an early output at hold, and its tables
# stand several ps off the block's own arrival at the output pin, since they add the external load to the output
# driver alone and miss the wire between the driver and the pin. Each clock-to-output table is moved onto the block's
# arrivals at no load and at the constraints' load, on a straight line between them and held beyond: the late
# arrivals for the max model (setup), the early ones for the min model (hold).
# Both loads are added to the table's load axis, since an STA reads the table on straight lines between axis points
# and would give a load between two of them only part of the move.
# A pin's arrivals are taken over every clock that reaches it, so a pin with more than one clocked arc stops the
# session rather than get the times of another clock.
set handle [open $views/${model}_max.lib]
set lines [split [read $handle] \n]
close $handle
set copies {max {} min {}}
set clocked [dict create]
set moved [dict create]
set setup_moves [dict create]
set pin ""
set arc ""
set related ""
foreach line $lines {
  set copy [dict create max $line min $line]
  regexp {^\s*capacitance : ([0-9.]+);} $line -> own_load
  if {[regexp {^library \(} $line]} {
    dict set copy min [string map [list ${model}_max ${model}_min] $line]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set arc ""
    set own_load ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set arc ""
    set related ""
  } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {timing_type : (rising|falling)_edge;} $line -> clock_edge]} {
    set clock_edge [string map {rising rise falling fall} $clock_edge]
    dict incr clocked $pin
    set found [expr {[dict get $clocked $pin] == 1 && [dict get $loads $pin] > 0 && $own_load ne ""}]
    foreach arrivals [list $loaded $unloaded] {
      foreach key {{min rise} {min fall} {max rise} {max fall}} {
        set found [expr {$found && [dict exists $arrivals $pin {*}$key]}]
      }
    }
    foreach delay {min max} {
      set found [expr {$found && [dict exists $clock_ports $related $delay $clock_edge]}]
    }
    if {!$found} {
      error "views: $pin has a clocked arc but no single set of arrivals, no load, no capacitance or no clock port"
    }
    set arc clocked
  } elseif {[regexp {timing_type : setup_(rising|falling);} $line -> clock_edge]} {
    set clock_edge [string map {rising rise falling fall} $clock_edge]
    set arc setup
  } elseif {$arc eq "setup" && [regexp {^\s*(rise|fall)_constraint\(} $line -> data_edge]} {
    set check [list $pin $related $clock_edge $data_edge]
  } elseif {$arc eq "setup" && [dict exists $driven_latencies $check]
            && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head value tail]} {
    if {![dict exists $ideal_latencies $check]} {
      error "views: the setup check $check was timed with the drivers in place only"
    }
    set move [expr {[dict get $ideal_latencies $check] - [dict get $driven_latencies $check]}]
    foreach delay {max min} {
      dict set copy $delay $head[format %.5f [expr {$value + $move}]]$tail
    }
    dict set setup_moves $check $move
  } elseif {$arc ne "" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set arc $edge
    set axis {}
  } elseif {$arc in {rise fall} && [regexp {^(\s*index_1\(")([^"]+)("\);)$} $line -> head axis tail]} {
    set axis [lmap x [split $axis ,] {string trim $x}]
    set load [dict get $loads $pin]
    set points [lsort -real -unique [lmap x [concat $axis $own_load [expr {$own_load + $load}]] {format %.5f $x}]]
    foreach delay {max min} {
      dict set copy $delay $head[join $points {,  }]$tail
    }
  } elseif {$arc in {rise fall} && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
    if {![llength $axis]} {
      error "views: the $arc table of $pin has no load axis"
    }
    set values [split $values ,]
    set table_unloaded [interpolate $axis $values $own_load]
    set table_loaded [interpolate $axis $values [expr {$own_load + $load}]]
    foreach delay {max min} {
      set clock_arrival [dict get $clock_ports $related $delay $clock_edge]
      set at_zero [expr {[dict get $unloaded $pin $delay $arc] - $clock_arrival - $table_unloaded}]
      set at_load [expr {[dict get $loaded $pin $delay $arc] - $clock_arrival - $table_loaded}]
      set moved_values [lmap x $points {
        set share [expr {max(0.0, min(1.0, ($x - $own_load) / $load))}]
        format %.5f [expr {[interpolate $axis $values $x] + $at_zero + ($at_load - $at_zero) * $share}]
      }]
      dict set copy $delay $head[join $moved_values ,]$tail
      dict set moved $pin $delay $arc [list $at_zero $at_load]
    }
    set arc clocked
  }
  foreach delay {max min} {
    dict lappend copies $delay [dict get $copy $delay]
  }
}

dict for {pin count} $clocked {
  if {![dict exists $moved $pin max rise] || ![dict exists $moved $pin max fall]} {
    error "views: the clock-to-output tables of $pin were not all found"
  }
  set figures {}
  foreach delay {max min} {
    foreach edge {rise fall} {
      lappend figures {*}[dict get $moved $pin $delay $edge]
    }
  }
  puts [format "%-14s moved at no load and at %.0f fF: max rise %+6.2f %+6.2f fall %+6.2f %+6.2f,\
 min rise %+6.2f %+6.2f fall %+6.2f %+6.2f ps" $pin [dict get $loads $pin] {*}$figures]
}
set largest 0.0
dict for {check move} $setup_moves {
  if {abs($move) >= abs($largest)} {
    set largest $move
    set largest_check $check
  }
}
foreach check [dict keys $driven_latencies] {
  if {![dict exists $setup_moves $check]} {
    error "views: no setup check of $check in the written model"
  }
}
puts [format "input setup checks moved: %d, largest %+.2f ps at %s" [dict size $setup_moves] $largest $largest_check]

foreach delay {max min} {
  set handle [open $views/${model}_$delay.lib w]
  puts -nonewline $handle [join [dict get $copies $delay] \n]
  close $handle
}
