# Liberty model of the final layout at one corner
#   CORNER, MODEL_SDC and LIBERTY come from the environment, with that of final_layout.tcl; run from the project root.

source [file join [file dirname [info script]] final_layout.tcl]

# One corner a session, because with several loaded every model gets the slow corner's clock-to-output
set corner $::env(CORNER)
read_corners [list $corner]

# Functional constraints
# MODEL_SDC leaves out set_driving_cell, which the model would count into every arc from the clock port.
set ::clock_tree_built 1
need $::env(MODEL_SDC)
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name srg_$corner $::env(LIBERTY)
