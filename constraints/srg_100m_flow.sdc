# 100 MHz grade, placement, clock tree and repair: functional clocks at the grade's period with the test controls
# left free, and revision B's hold uncertainty and transition limit

# Clocks
set clk_period 10.0
set pclk_period 20.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Budgets
set stream_input 4.0
set stream_output 5.0
set apb_budget 9.0

source constraints/srg_common.sdc
source eco/srg_revb.sdc

# Scan enable
# scan_en is timed at the functional clocks, so that repair buffers its tree and mends hold on the shift paths.
set_input_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$pclk_outside -max [expr {0.5 * $pclk_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_outside -min 0.0 -add_delay [get_ports scan_en]
# Each clock times scan_en for its own flops only. Its pclk budget says nothing of the clk flops and the other
# way round, and the crossing bound would otherwise leave nothing to reach the clk flops.
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]

# Test mode
# test_mode is static in every mode, so its paths are bounded by one core period and not held to a hold check.
# The zero input delay gives the clock gates' test pins a clock.
set_input_delay -clock clk 0.0 [get_ports test_mode]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
