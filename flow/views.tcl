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

  # With test_mode held at 0, OpenSTA clocks only the registers fed straight from the clock ports, so the functional
  # port budgets would count from a synchronizer at 35 ps where the trees arrive at about 270 ps. The view is written
  # from a copy in which the clock switches and the APB mux are held on their functional legs instead, as in the
  # Liberty sessions below.
  if {$::env(VIEW_MODE) eq "func"} {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set held {set_case_analysis 0 [get_ports test_mode]}
    if {[string first $held $text] < 0} {
      error "views: $sdc no longer holds test_mode as expected"
    }
    set legs {set_case_analysis 1 [get_pins {u_occ_core.u_mux.u_pll_leg/B u_occ_ts.u_mux.u_pll_leg/B u_pclk_mux.u_mux/A2}]
set_case_analysis 0 [get_pins {u_occ_core.u_mux.u_shift_leg/B u_occ_ts.u_mux.u_shift_leg/B u_pclk_mux.u_mux/B2}]}
    set sdc $views/func_legs_held.sdc
    set handle [open $sdc w]
    puts -nonewline $handle [string map [list $held $legs] $text]
    close $handle
  }

  read_constraints $sdc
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

# TIMING MODEL
write_timing_model -scene $corner -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $views/$::env(DESIGN)_$corner.lib
