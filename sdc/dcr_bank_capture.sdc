source sdc/dcr_bank_common.sdc

# TEST CONTROLS
# Capture: test clocking, with the scan flops taking their functional inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# CLOCK CONTROLLERS
# During the capture pulses each controller's switch has settled on its PLL leg.
set_case_analysis 1 [get_pins u_occ_core.u_mux.u_pll_leg/B]
set_case_analysis 0 [get_pins u_occ_core.u_mux.u_shift_leg/B]
set_case_analysis 1 [get_pins u_occ_ts.u_mux.u_pll_leg/B]
set_case_analysis 0 [get_pins u_occ_ts.u_mux.u_shift_leg/B]

# The APB tree runs on clk_shift through the test mux, so the APB ports count from clk_shift.
set apb_clock clk_shift
source sdc/dcr_bank_ports.sdc
source sdc/dcr_bank_crossings.sdc

# SCAN PORTS
# Outside shift no scan flop selects its scan input, so the scan inputs are held at 0.
set_case_analysis 0 [get_ports scan_in[*]]
# Outside shift no tester reads scan_out, so one shift period bounds it.
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out[*]]
