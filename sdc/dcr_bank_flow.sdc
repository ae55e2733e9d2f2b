source sdc/dcr_bank_common.sdc

# CLOCK CONTROLLERS
# The flow leaves test_mode and scan_en free, so that shift paths are timed and get hold repair, and so that no
# clock gate has its enable held at 1, through which OpenSTA passes no rising edge. The clk_shift legs are held off instead.
set_case_analysis 0 [get_pins u_occ_core.u_mux.u_shift_leg/B]
set_case_analysis 0 [get_pins u_occ_ts.u_mux.u_shift_leg/B]
set_case_analysis 0 [get_pins u_pclk_mux.u_mux/B2]

set apb_clock pclk
source sdc/dcr_bank_ports.sdc
source sdc/dcr_bank_scan.sdc
source sdc/dcr_bank_crossings.sdc

# SCAN PORTS
# In the flow every chain runs on its domain clock, while the scan ports are timed against clk_shift.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in[*]]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk_core clk_ts pclk}] -to [get_ports scan_out[*]]

# TEST CONTROLS
# The tester moves scan_en against clk_shift, and the mode constraints hold it static, so one shift period bounds it.
# test_mode gets no delay, since it reaches the clock switches and would bring clk_shift onto every tree.
set_input_delay {*}[at_mean_arrival clk_shift] 4000 [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
