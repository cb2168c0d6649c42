# Before global routing

source [file join [file dirname [info script]] padding.tcl]
set_extraction_rules_file $::env(LAYOUT_RC_RULES)

# Layer capacity
# Lower layers keep more room for pin access, which the detailed router then needs less time to find.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
