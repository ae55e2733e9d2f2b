source /opt/signoff/sdc.tcl

# FABRIC LANES
set fabric [get_ports {fab0_* fab1_*}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 530 $fabric
set_input_delay {*}$outside -min 0 $fabric

# EGRESS MAPPER
set mapper [get_ports map_*]
set outside [at_mean_arrival clk_ts]
set_output_delay {*}$outside -max 800 $mapper
set_output_delay {*}$outside -min 0 $mapper

# TIMING SYNCHRONIZER
set_input_delay {*}$outside -max 800 [get_ports ts_sync]
set_input_delay {*}$outside -min 0 [get_ports ts_sync]

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set outside [at_mean_arrival $apb_clock]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4500 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs
