set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set database $::env(TREE_DB)
set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)

proc fail {message} {
  puts "FAIL $::mode $::corner: $message"
  exit 1
}

suppress_message STA 1212

# DATABASE
if {![file exists $database]} {
  fail "no clock tree database ($database)"
}
read_db $database
set block [ord::get_db_block]

# LIBRARIES
# One corner a session, with the file dates that the flow reads. The RAM has a typical view only.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L SL R} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2201*.lib* \
                 $library/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2111*.lib*]
    if {[llength $files] != 1} {
      fail "expected one $group ${vt}VT $corner Liberty, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $library/fakeregfile_128x64.lib

# CONSTRAINTS
# set_max_transition is watched while the mode's SDC is read, so that a clock-path slew limit is known.
set ::clock_tree_built 1
set ::clock_slew_limit ""
rename ::set_max_transition ::set_max_transition_sdc
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set ::clock_slew_limit [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  ::set_max_transition_sdc {*}$args
}
if {[catch {read_sdc sdc/dcr_bank_$mode.sdc} message]} {
  fail "reading the $mode constraints: $message"
}
set_propagated_clock [all_clocks]
if {$::clock_slew_limit eq ""} {
  fail "the $mode constraints set no clock-path slew limit"
}

# OpenSTA passes no rising edge through a clock gate whose ENA or SE is held at 1. Where the mode holds test_mode or
# scan_en so, it is freed, and the clock switches and the APB mux keep the values that it gave them.
switch $mode {
  func {
    unset_case_analysis [get_ports test_mode]
    set_case_analysis 1 [get_pins {u_occ_core.u_mux.u_pll_leg/B u_occ_ts.u_mux.u_pll_leg/B u_pclk_mux.u_mux/A2}]
    set_case_analysis 0 [get_pins {u_occ_core.u_mux.u_shift_leg/B u_occ_ts.u_mux.u_shift_leg/B u_pclk_mux.u_mux/B2}]
  }
  shift {
    unset_case_analysis [get_ports scan_en]
  }
}

# PARASITICS
# Without an extracted SPEF the wires are estimated from placement, with clock wires on M5 as the tree is built.
if {$::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
  set parasitics "SPEF"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# TREES
# Each tree is followed from its root gate's output through buffers, inverters and clock gates to its sinks: the
# clock pins of flops and RAMs. The tree builder also hangs unloaded inverters on the leaves to balance them. Any
# other cell on a clock net stops the check.
set roots {
  core u_occ_core.u_pulse_gate.u_icg
  ts   u_occ_ts.u_pulse_gate.u_icg
  pclk u_pclk_mux.u_gate.u_icg
}
set tree_clocks [dict get {
  func    {core clk_core ts clk_ts pclk pclk}
  shift   {core clk_shift ts clk_shift pclk clk_shift}
  capture {core clk_core ts clk_ts pclk clk_shift}
} $mode]

# A sink is gated when a clock gate below the root stands on its path: the load gates and the configuration gate.
proc tree_pins {root} {
  set inst [$::block findInst $root]
  if {$inst eq "NULL"} {
    fail "no root gate $root"
  }
  set sinks {}
  set gated {}
  set passed [list [$inst findITerm GCLK]]
  set nets [list [list [[$inst findITerm GCLK] getNet] 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net behind_gate
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] || ([regexp {^(DFF|SDF|ASYNC_DFF)} $name] && $pin eq "CLK")} {
        lappend sinks $iterm
        lappend gated $behind_gate
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name] || ([string match ICG* $name] && $pin eq "CLK")} {
        set is_gate [string match ICG* $name]
        set output [expr {$is_gate ? [$load findITerm GCLK] : [$load findITerm Y]}]
        lappend passed $iterm $output
        if {[$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$behind_gate || $is_gate}]]
        }
      } else {
        fail "clock net [$net getName] reaches $name [$load getName]/$pin"
      }
    }
  }
  return [list $sinks $passed $gated]
}

# The pins that carry the tree's clock from its port through the controller to the root gate, for the slew figure.
proc root_path_pins {root clock} {
  set found {}
  set pending [list [[$::block findInst $root] findITerm CLK]]
  while {[llength $pending]} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $iterm
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lappend found $driver
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"
          && $clock in [lmap item [get_property [sta_pin $input] clocks] {get_name $item}]} {
        lappend pending $input
      }
    }
  }
  return $found
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# ARRIVALS
# Late arrival of the rising edge at each sink, from the clock port through the controller, which must carry the
# tree's clock in this mode and no other.
proc arrival {pin clock} {
  set carried [lsort [lmap item [get_property $pin clocks] {get_name $item}]]
  if {$carried ne [list $clock]} {
    fail "[get_full_name $pin] carries {$carried}, not $clock"
  }
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || $time < 0 || $time > 1e6} {
    fail "no rising clock arrival at [get_full_name $pin] ($time)"
  }
  return $time
}

proc slew {pin} {
  set value [get_property $pin slew_max]
  if {![string is double -strict $value]} {
    fail "no slew at [get_full_name $pin] ($value)"
  }
  return $value
}

# CLOCK NETWORK
# Every pin that carries a clock in this mode, from the clock ports through the controllers, the port buffers, the
# trees and the gates to the register and RAM clock pins.
proc clock_network_pins {} {
  set found [dict create]
  set pending {}
  foreach port {clk_core clk_ts pclk clk_shift} {
    lappend pending [[$::block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set pin [sta_pin $iterm]
      if {$pin eq "" || ![llength [get_property $pin clocks]]} {
        continue
      }
      dict set found [get_full_name $pin] $pin
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

set network [clock_network_pins]
set worst_network 0.0
set worst_network_pin ""
set over {}
foreach pin $network {
  set value [slew $pin]
  if {$value > $worst_network} {
    set worst_network $value
    set worst_network_pin [get_full_name $pin]
  }
  if {$value > $::clock_slew_limit} {
    lappend over [list $value [get_full_name $pin]]
  }
}
puts [format "FIGURE %s %s network pins %d slew %.1f ps over %s ps %d" $mode $corner [llength $network] \
        $worst_network $::clock_slew_limit [llength $over]]
puts "  worst slew at $worst_network_pin"
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  puts [format "  slew %.1f ps at %s over %s ps" {*}$entry $::clock_slew_limit]
}

set failures 0
if {[llength $network] < 1000} {
  puts "clock network: only [llength $network] pins found"
  incr failures
}
if {[llength $over]} {
  puts "clock network: [llength $over] pins over the clock-path slew limit"
  incr failures
}
foreach {domain root} $roots {
  lassign [tree_pins $root] sinks passed gated
  if {![llength $sinks]} {
    fail "the $domain tree has no sinks"
  }
  # Earliest and latest arrivals over all sinks, and apart for the ungated and the gated ones.
  set earliest ""
  set latest ""
  set macros 0
  set kinds [dict create 0 {} 1 {}]
  foreach iterm $sinks behind_gate $gated {
    set time [arrival [sta_pin $iterm] [dict get $tree_clocks $domain]]
    set entry [list $time [get_full_name [sta_pin $iterm]]]
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest $entry
    }
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest $entry
    }
    dict lappend kinds $behind_gate $entry
    incr macros [[[$iterm getInst] getMaster] isBlock]
  }
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

  set sink_slews [dict create 0 0.0 1 0.0]
  foreach iterm $sinks behind_gate $gated {
    dict set sink_slews $behind_gate [expr {max([dict get $sink_slews $behind_gate], [slew [sta_pin $iterm]])}]
  }
  foreach {behind_gate kind} {0 ungated 1 gated} {
    set entries [lsort -real -index 0 [dict get $kinds $behind_gate]]
    if {![llength $entries]} {
      puts [format "FIGURE %s %s %s %s sinks 0" $mode $corner $domain $kind]
      continue
    }
    set first [lindex $entries 0]
    set last [lindex $entries end]
    puts [format "FIGURE %s %s %s %s sinks %d insertion %.1f ps earliest %.1f ps spread %.1f ps slew %.1f ps" \
            $mode $corner $domain $kind [llength $entries] [lindex $last 0] [lindex $first 0] \
            [expr {[lindex $last 0] - [lindex $first 0]}] [dict get $sink_slews $behind_gate]]
  }

  set worst_slew 0.0
  set worst_slew_pin ""
  foreach iterm [concat [root_path_pins $root [dict get $tree_clocks $domain]] $passed $sinks] {
    set value [slew [sta_pin $iterm]]
    if {$value > $worst_slew} {
      set worst_slew $value
      set worst_slew_pin [get_full_name [sta_pin $iterm]]
    }
  }

  puts [format "FIGURE %s %s %s sinks %d (%d RAM pins) insertion %.1f ps skew %.1f ps slew %.1f ps" \
          $mode $corner $domain [llength $sinks] $macros $insertion $skew $worst_slew]
  puts [format "  earliest %.1f ps at %s, latest %.1f ps at %s, slew at %s" \
          {*}$earliest {*}$latest $worst_slew_pin]
  if {$insertion > $insertion_limit} {
    puts [format "%s tree: insertion %.1f ps over %s ps" $domain $insertion $insertion_limit]
    incr failures
  }
  if {$skew > $skew_limit} {
    puts [format "%s tree: skew %.1f ps over %s ps" $domain $skew $skew_limit]
    incr failures
  }
}

set limit_text "clock-path slew limit $::clock_slew_limit ps"
if {$failures} {
  puts "FAIL $mode $corner: $failures limits missed ($parasitics, $limit_text)"
  exit 1
}
puts "PASS $mode $corner: every tree within $skew_limit ps skew and $insertion_limit ps insertion, every clock pin\
  within the $limit_text ($parasitics)"
