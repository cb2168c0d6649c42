# gatesyn script for srg; tools.mk passes the sources, folders and thread count by environment

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Libraries
# The slow corner goes first, since the first library sets the units. The SRAMs have typical views only.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Cells
# The floorplan swaps every flip-flop for its scan twin, so we map to dfxtp, dfrtp and dfstp alone. The dl* cells
# are latches, clock gates without a test pin and delay cells.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbb*
    sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dl* sky130_fd_sc_hd__clkdlybuf*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Registers
# Every register of the RTL keeps its name and polarity, also a constant or duplicate one, so that sign-off's
# register-by-register comparison with the RTL pairs them all.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top srg {*}$::env(RTL_FILES)
# SYNTH_SDC and SYNTH_CLK_UNCERTAINTY name a grade's functional constraints and margin; revision A's are the default.
set synth_sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/srg_func.sdc"}]
read_sdc -read_dir $::env(SIGNOFF_HOME) $synth_sdc

# Margin for layout
# At 12.8 ns alone the compares come out as ripple chains with 10 ps to spare, which placement and the clock tree
# can't hold. We build clk for 3 ns of extra setup uncertainty, about 350 cells more. A grade derives its own.
set clk_uncertainty [expr {[info exists ::env(SYNTH_CLK_UNCERTAINTY)] ? $::env(SYNTH_CLK_UNCERTAINTY) : 3.4}]
set_clock_uncertainty -setup $clk_uncertainty [get_clocks clk]

# Instantiated cells
# Clock gates and SRAM pin buffers stay as written, a gate with a constant enable too.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set_dont_touch [get_cells -hierarchical *u_pin_*]

# Build
synthesize -stages $out/stages

# Results
report_results > $out/srg_synth.rpt
report_estimate -path_count 4 >> $out/srg_synth.rpt
report_checks -path_count 10 >> $out/srg_synth.rpt
report_check_types >> $out/srg_synth.rpt
report_cell_usage >> $out/srg_synth.rpt
write_netlist $out/srg.v
