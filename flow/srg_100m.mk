# srg_100m, the 100 MHz grade on sky130hd: revision A's settings with the grade's constraints and level regions

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SRG_FLOW_SDC = $(PROJECT_DIR)/constraints/srg_100m_flow.sdc
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/srg_100m_regions.tcl
