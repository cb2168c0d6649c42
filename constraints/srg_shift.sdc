# Scan shift mode

# Clocks
# The tester drives the same 40 ns shift clock into both clock ports.
set clk_period 40.0
set pclk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Test mode
# test_mode opens every clock gate and bypasses the reset synchronizers for the whole test.
set_case_analysis 1 [get_ports test_mode]

# Budgets
# Every port has half the shift period each way.
set stream_input [expr {0.5 * $clk_period}]
set stream_output [expr {0.5 * $clk_period}]
set apb_budget [expr {0.5 * $pclk_period}]

source constraints/srg_common.sdc

# Scan enable
# scan_en switches between shift and capture, so it is timed here against both clocks, and its tree meets setup
# and hold at every scan flop.
set_input_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$pclk_outside -max [expr {0.5 * $pclk_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_outside -min 0.0 -add_delay [get_ports scan_en]
