# Clock tree, routing and finishing

# Clock tree
# Our hook builds the trunk and the SRAM read branches before the tree builder grows the leaves, and timing
# repair waits for the hook after the tree, which reads the constraints again from the project root.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CTS_ARGS = -max_sink_slew 0.22
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export SRG_FLOW_SDC = $(PROJECT_DIR)/constraints/srg_flow.sdc

# Wire estimates
# From the tree on, estimates follow the kit's maximum extraction rules, which sign-off extracts with at ss. The
# flow's own rules put the SRAM read registers up to 0.15 ns off their routed clock arrival.
export LAYOUT_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Timing repair
# Repair leaves the clock tree as built, so the SRAM clock pins keep the place that the tree hook gave them. The
# hold margin leaves room for the 60 ps of revision B and for what sign-off's extraction adds.
export SKIP_LAST_GASP = 1
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.15

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/after_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
