# Clock-gate timing report: enable paths into every register clock gate and paths from the gated registers at the
# slow corner, and hold paths into the gated registers at the fast corner, in one mode and one corner a session.
# It reads and reports only; sign-off times the same paths and judges them.
set mode $::env(GATE_MODE)
set corner $::env(GATE_CORNER)
set database $::env(GATE_DB)
set output $::env(GATE_REPORT)

suppress_message STA 1212

if {![file exists $database]} {
  puts "ERROR no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# LIBRARIES
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L SL R} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2201*.lib* \
                 $library/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2111*.lib*]
    if {[llength $files] != 1} {
      puts "ERROR expected one $group ${vt}VT $corner Liberty, found [llength $files]"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $library/fakeregfile_128x64.lib

set ::clock_tree_built 1
read_sdc sdc/dcr_bank_$mode.sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose ENA or SE the mode holds at 1, so those pins are declared
# don't-care, as in the SDC views.
sta::worst_slack_cmd max
set held {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA || lib_pin_name == SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held $pin
  }
}
if {[llength $held]} {
  set_logic_dc $held
}
if {$::env(GATE_SPEF) ne ""} {
  read_spef $::env(GATE_SPEF)
  set parasitics "SPEF $::env(GATE_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# GATES AND GATED REGISTERS
# Register clock gates are the ICG cells outside the clock controllers; a gated register is a flop whose clock pin
# hangs on a gate's output.
set gates {}
set gated_clock_pins {}
set gated_data_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_occ_* $name] || [string match u_pclk_mux.* $name]} {
    continue
  }
  lappend gates $inst
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
      set flop [$iterm getInst]
      lappend gated_clock_pins [sta::find_pin "[$flop getName]/CLK"]
      foreach pin {D SI} {
        set data [$flop findITerm $pin]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} {
          lappend gated_data_pins [sta::find_pin "[$flop getName]/$pin"]
        }
      }
    }
  }
}
if {![llength $gates]} {
  puts "ERROR no register clock gate"
  exit 1
}

proc report {title command} {
  set handle [open $::output a]
  puts $handle "\n## $title"
  close $handle
  tee -file $::output -append -quiet $command
}

set handle [open $output w]
puts $handle "# $mode $corner, $parasitics: [llength $gates] register clock gates,\
  [llength $gated_clock_pins] gated registers, [llength $held] gate pins held open; times in ps"
set enable_pins [lmap gate $gates {sta::find_pin "[$gate getName]/ENA"}]
if {$corner ne "FF"} {
  # Enable setup slack at every gate, worst first.
  set slacks {}
  foreach gate $gates {
    lappend slacks [list [get_property [sta::find_pin "[$gate getName]/ENA"] slack_max] [$gate getName]]
  }
  set slacks [lsort -real -index 0 $slacks]
  puts $handle "FIGURE $mode $corner enable_setup_worst_ps [lindex $slacks 0 0] gate [lindex $slacks 0 1]"
  puts $handle "\n## Enable setup slack, worst 20 of [llength $slacks] gates"
  foreach entry [lrange $slacks 0 19] {
    puts $handle [format "%9.1f  %s" {*}$entry]
  }
  close $handle
  report "Worst enable path" [list report_checks -path_delay max -to $enable_pins -format full_clock_expanded \
    -fields {fanout cap slew}]
  report "Worst paths from gated registers" [list report_checks -path_delay max -from $gated_clock_pins \
    -group_path_count 10 -format end]
  report "Worst path from a gated register" [list report_checks -path_delay max -from $gated_clock_pins \
    -format full_clock_expanded]
} else {
  close $handle
  report "Worst hold paths into gated registers" [list report_checks -path_delay min -to $gated_data_pins \
    -group_path_count 10 -format end]
  report "Worst hold path into a gated register" [list report_checks -path_delay min -to $gated_data_pins \
    -format full_clock_expanded]
}
puts "written $output"
