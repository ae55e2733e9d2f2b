source sdc/dcr_bank_common.sdc

# TEST CONTROLS
# Functional mode: the PLL clocks run the fast trees and the scan flops take their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set apb_clock pclk
source sdc/dcr_bank_ports.sdc
source sdc/dcr_bank_crossings.sdc

# SCAN PORTS
# Outside shift no scan flop selects its scan input, so the scan inputs are held at 0.
set_case_analysis 0 [get_ports scan_in[*]]
# Outside shift no tester reads scan_out, so one shift period bounds it.
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out[*]]
