# gatesyn script for the five flop levels derivative: the compact derivative's script, with level 5 an SRAM level

set kept_units {
    srg_sequencer u_sequencer srg_ingress u_ingress srg_root u_root srg_flop_level u_level1 srg_flop_level u_level2
    srg_flop_level u_level3 srg_flop_level u_level4 srg_sram_level g_level5.u_level5 srg_sram_level u_level6
    srg_sram_level u_level7 srg_sram_level u_level8 srg_sram_level u_level9 srg_egress u_egress
    srg_run_index u_run_index srg_apb_regs u_apb_regs
}
set borders_title "five flop levels derivative's border times, written once by make fl5-synth COMPACT_WRITE_BORDERS=1"

source tools/synth_compact.tcl
