# Constraints shared by every mode, read after the mode's clocks, case analysis and budgets

# Sign-off procedures for port budgets
# sdc.tcl ships with the sign-off command. SIGNOFF_HOME names that install, else we follow the link that PATH
# gives for signoff.
if {[info exists ::env(SIGNOFF_HOME)]} {
    set signoff_home $::env(SIGNOFF_HOME)
} else {
    set signoff_link [auto_execok signoff]
    set signoff_home [file normalize [file join [file dirname $signoff_link] [file readlink $signoff_link] .. ..]]
}
source [file join $signoff_home sdc.tcl]

# Uncertainty
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# Drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their delays carry twice the cell derate.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Transition limits
set_max_transition 1.5 [current_design]
set_max_transition -clock_path 0.75 [all_clocks]
# The SRAM Liberty asks 0.04 ns at the address and mask pins, which no kit cell reaches at ss. Each macro input has
# a buffer of its own beside the pin, held to 0.2 ns by the flow's copy of that Liberty, since OpenSTA takes no
# transition limit on an inner pin.

# Port budgets count from the mean clock arrival at the registers
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Input stream
set stream_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_input_delay {*}$clk_outside -max $stream_input $stream_in
set_input_delay {*}$clk_outside -min 0.0 $stream_in
set_output_delay {*}$clk_outside -max $stream_output [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports s_axis_tready]

# Output stream
set stream_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$clk_outside -max $stream_output $stream_out
set_output_delay {*}$clk_outside -min 0.0 $stream_out
set_input_delay {*}$clk_outside -max $stream_input [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports m_axis_tready]

# APB and interrupt
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$pclk_outside -max $apb_budget $apb_in
set_input_delay {*}$pclk_outside -min 0.0 $apb_in
set_output_delay {*}$pclk_outside -max $apb_budget $apb_out
set_output_delay {*}$pclk_outside -min 0.0 $apb_out

# Scan chains 0 to 6 shift on clk and chain 7 on pclk
set scan_in_clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_out_clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $scan_in_clk
set_input_delay {*}$clk_outside -min 0.0 $scan_in_clk
set_output_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $scan_out_clk
set_output_delay {*}$clk_outside -min 0.0 $scan_out_clk
set_input_delay {*}$pclk_outside -max [expr {0.5 * $pclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max [expr {0.5 * $pclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[7]}]

# Resets
# rst_n and presetn are asserted asynchronously and released through two-flop synchronizers, so each path from
# them is bounded by one period of the clock that captures it, and removal is not timed at the ports. The zero
# input delay only names each reset's own clock for the timer.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [get_clocks clk]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [get_clocks pclk]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Every path between the two clocks ends at a two-flop synchronizer or at a holding register that a synchronized
# toggle enables, so it is bounded by one period of the destination clock and has no hold check.
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
