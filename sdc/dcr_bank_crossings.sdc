# CLK_TS TO CLK_CORE
# Gray count, time-valid level and epoch handshake reach the core through synchronizers or as held data, so one core period bounds them.
set_max_delay 1176.47 -ignore_clock_latency -from [get_clocks clk_ts] -to [get_clocks clk_core]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk_ts] -to [get_clocks clk_core]

# CLK_CORE TO CLK_TS
# Core-ready level and epoch acknowledge enter clk_ts through synchronizers, bounded by one ts period.
set_max_delay 1607.51 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ts]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ts]

# PCLK TO CLK_CORE
# APB request level through a synchronizer, address and write data held stable until acknowledged, bounded by one core period.
set_max_delay 1176.47 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# CLK_CORE TO PCLK
# Acknowledge and core-in-reset levels through synchronizers, read data held stable, bounded by one APB period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# CLK_SHIFT TO CLK_CORE
# The test sequencer's select reaches the core switch through its synchronizer, and in capture the APB side runs on
# clk_shift with the same handshake as from pclk, so one core period bounds both.
set_max_delay 1176.47 -ignore_clock_latency -from [get_clocks clk_shift] -to [get_clocks clk_core]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk_shift] -to [get_clocks clk_core]

# CLK_CORE TO CLK_SHIFT
# The core switch's PLL-on level returns through a synchronizer, and in capture the APB side reads core levels
# through synchronizers, bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_shift]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_shift]

# CLK_SHIFT TO CLK_TS
# The test sequencer's select reaches the ts switch through its synchronizer, bounded by one ts period.
set_max_delay 1607.51 -ignore_clock_latency -from [get_clocks clk_shift] -to [get_clocks clk_ts]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk_shift] -to [get_clocks clk_ts]

# CLK_TS TO CLK_SHIFT
# The ts switch's PLL-on level returns through a synchronizer, bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ts] -to [get_clocks clk_shift]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk_ts] -to [get_clocks clk_shift]

# RESETS
# A raw reset is asynchronous to every clock and meets only its domain's synchronizer, bounded by one period of that domain.
set_max_delay 1176.47 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]
# Raw ts reset into its synchronizer, bounded by one ts period.
set_max_delay 1607.51 -ignore_clock_latency -from [get_ports ts_rst_n]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports ts_rst_n]
# Raw APB reset into its synchronizer, bounded by one APB period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports presetn]
