# 100 MHz grade, functional mode: revision A's functional constraints with the core clock at 10.0 ns, the stream
# budgets scaled with it, and revision B's hold uncertainty and transition limit

# Clocks
set clk_period 10.0
set pclk_period 20.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Scan off
# Mission mode holds test_mode and scan_en low, which closes the scan muxes and keeps the reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Budgets
# The neighbours' stream budgets scale with the core period (5.1 and 6.4 ns of 12.8 at revision A); APB keeps its
# 9 ns each way.
set stream_input 4.0
set stream_output 5.0
set apb_budget 9.0

source constraints/srg_common.sdc
source eco/srg_revb.sdc
