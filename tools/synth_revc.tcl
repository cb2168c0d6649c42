# gatesyn script for revision C's patched RTL: revision A's script, with the run index counter kept as a module of
# its own. gatesyn draws every cone of a flat design anew after any change of its logic, the heap levels' parity
# trees among them; built apart, the counter leaves the rest as revision A's run drew it, which is the logic that
# the ECO keeps in the layout (runs/revc_equivalence.rst).
rename read_rtl read_rtl_text
proc read_rtl {args} {
    set_keep_hierarchy -ports srg_run_index
    read_rtl_text {*}$args
}
source tools/synth.tcl
