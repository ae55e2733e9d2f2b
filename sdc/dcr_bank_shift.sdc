source sdc/dcr_bank_common.sdc

# TEST CONTROLS
# Shift: test clocking, with every scan flop taking its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# CLOCK CONTROLLERS
# While the chains shift, each controller's switch has settled on its clk_shift leg.
set_case_analysis 0 [get_pins u_occ_core.u_mux.u_pll_leg/B]
set_case_analysis 1 [get_pins u_occ_core.u_mux.u_shift_leg/B]
set_case_analysis 0 [get_pins u_occ_ts.u_mux.u_pll_leg/B]
set_case_analysis 1 [get_pins u_occ_ts.u_mux.u_shift_leg/B]

source sdc/dcr_bank_scan.sdc

# FUNCTIONAL PORTS
# While the chains shift every scan flop takes its scan input, so the tester holds the functional inputs at 0.
set_case_analysis 0 [get_ports {fab0_* fab1_* ts_sync psel penable pwrite paddr[*] pwdata[*]}]
# The tester ignores the functional outputs while the chains shift, so one shift period bounds them.
set_max_delay 10000 -ignore_clock_latency -to [get_ports {map_* prdata[*] pready pslverr}]

source sdc/dcr_bank_crossings.sdc
