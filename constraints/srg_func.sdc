# Functional mode

# Clocks
set clk_period 12.8
set pclk_period 20.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Scan off
# Mission mode holds test_mode and scan_en low, which closes the scan muxes and keeps the reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Budgets
set stream_input 5.1
set stream_output 6.4
set apb_budget 9.0

source constraints/srg_common.sdc
