source /opt/signoff/sdc.tcl

# SCAN PORTS
set outside [at_mean_arrival clk_shift]
set_input_delay {*}$outside -max 4000 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 4500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
