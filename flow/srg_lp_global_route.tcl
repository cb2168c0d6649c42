# Low-power stepping, after global routing: power recovery, then revision A's hook

# Power recovery
# Repair sized cells up on paths that have slack to spare now that the enable muxes are gone. We size them down
# again on the global routes while the setup slack at ss stays above RECOVER_POWER_SETUP_MARGIN, which leaves room
# over the specification's floor of 1.0 ns for extraction and the read race stage.
set_extraction_rules_file $::env(LAYOUT_RC_RULES)
global_route -start_incremental
estimate_parasitics -global_routing
set slow_scene [[lindex [sta::scenes] 0] name]
report_power -scene $slow_scene
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_POWER_SETUP_MARGIN) -verbose
report_power -scene $slow_scene
report_worst_slack -max
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_lp_recover_power.rpt

source [file join [file dirname [info script]] after_global_route.tcl]
