# gatesyn script for the compact derivative: revision A's script on the patched RTL, with its units kept as modules

# Units kept apart, by module and instance; a derivative's script may name its own before sourcing this one
if {![info exists kept_units]} {
set kept_units {
    srg_sequencer u_sequencer srg_ingress u_ingress srg_root u_root srg_flop_level u_level1 srg_flop_level u_level2
    srg_flop_level u_level3 srg_flop_level u_level4 srg_flop_level g_level5.u_level5 srg_sram_level u_level6
    srg_sram_level u_level7 srg_sram_level u_level8 srg_sram_level u_level9 srg_egress u_egress
    srg_run_index u_run_index srg_apb_regs u_apb_regs
}
}
if {![info exists borders_title]} {
    set borders_title "compact derivative's border times, written once by make compact-synth COMPACT_WRITE_BORDERS=1"
}
set kept_modules [lsort -unique [lmap {module instance} $kept_units {set module}]]

# Border times
set borders [expr {[info exists ::env(COMPACT_BORDERS)] ? $::env(COMPACT_BORDERS) : "tools/srg_compact_borders.txt"}]
set write_borders [expr {[info exists ::env(COMPACT_WRITE_BORDERS)] && $::env(COMPACT_WRITE_BORDERS) eq "1"}]
if {!$write_borders && ![file exists $borders]} {
    puts stderr "synth_compact: no border times in $borders"
    exit 1
}

# Kept modules
# With -ports no constant or timing passes a border, and with the saved border times each module is built
# against the same times in every run. An edit then rebuilds only the module that it is in.
rename read_rtl read_rtl_text
proc read_rtl {args} {
    set_keep_hierarchy -ports $::kept_modules
    read_rtl_text {*}$args
}

# Made-up names follow what each gate computes, so that an edit renames nothing outside its module, nor the
# nets between modules.
rename synthesize synthesize_design
proc synthesize {args} {
    if {!$::write_borders} {
        synthesize_design {*}$args -content_names -borders $::borders
        # COMPACT_REPORT_BORDERS writes the times of this run, the file's and those that new ports got, to another
        # file, for a revision whose kept modules gained a port; COMPACT_REPORT_TITLE heads it
        if {[info exists ::env(COMPACT_REPORT_BORDERS)] && $::env(COMPACT_REPORT_BORDERS) ne ""} {
            set title [expr {[info exists ::env(COMPACT_REPORT_TITLE)] ? $::env(COMPACT_REPORT_TITLE)
                : "metal revision M1's border times, written by make m1-borders from a run against the compact derivative's file"}]
            set handle [open $::env(COMPACT_REPORT_BORDERS) w]
            puts $handle "# $title"
            close $handle
            report_borders >> $::env(COMPACT_REPORT_BORDERS)
        }
        return
    }
    synthesize_design {*}$args -content_names
    set handle [open $::borders w]
    puts $handle "# $::borders_title"
    close $handle
    report_borders >> $::borders
}

# Check of the kept units
# A unit that synthesis could not keep apart (SV-014), dropped (FLOW-085) or gave an inout (FLOW-086) stops the run,
# since its neighbours would then be built against other borders.
proc check_units {netlist} {
    set handle [open $netlist r]
    set text [read $handle]
    close $handle
    set found {}
    foreach {line module instance} [regexp -all -inline -line {^  (srg_\w+) \\?(\S+)\s+\($} $text] {
        lappend found [regsub {__\w+$} $module ""] $instance
    }
    if {[lsort -stride 2 -index 1 $found] ne [lsort -stride 2 -index 1 $::kept_units]} {
        puts stderr "synth_compact: kept units in $netlist are $found"
        exit 1
    }
    if {[regexp -line {^\s*inout\M} $text]} {
        puts stderr "synth_compact: a kept unit has an inout port in $netlist"
        exit 1
    }
}

# Netlists
# The layout flow and sign-off take the flat netlist with revision A's instance names. srg_modules.v keeps one
# module for each kept unit, so that the units of two runs can be compared.
rename write_netlist write_netlist_text
proc write_netlist {file} {
    set modules [file join [file dirname $file] srg_modules.v]
    write_netlist_text $modules
    check_units $modules
    write_netlist_text -flat -paths $file
}

source tools/synth.tcl
