# srg_100m, the 100 MHz grade on sky130hd: revision A's settings with the grade's constraints
#
# The grade's netlist is synthesized for 10.0 ns, and placement, the clock tree and repair work to the grade's flow
# constraints. Revision A's floorplan, macro places and APB corner stand: regions that held each heap level's logic
# beside its macros made placed timing worse (runs/grade_100m.rst).

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SRG_FLOW_SDC = $(PROJECT_DIR)/constraints/srg_100m_flow.sdc
