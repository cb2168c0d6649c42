# srg_100m, the 100 MHz grade on sky130hd: revision A's settings with the grade's constraints
#
# The grade's netlist is synthesized for 10.0 ns, and placement, the clock tree and repair work to the grade's flow
# constraints. Revision A's floorplan, macro places and APB corner stand: regions that held each heap level's logic
# beside its macros made placed timing worse (runs/grade_100m.rst).

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SRG_FLOW_SDC = $(PROJECT_DIR)/constraints/srg_100m_flow.sdc

# Read registers
# Global placement keeps each level's SRAM read registers in a band on the core side of its macros, so that each
# port's read clock branch is compact; the bands come out again after it.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/srg_100m_read_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/srg_100m_placed.tcl

# Read clock branches
# Cell pairs for the read branches are held to 0.7 ns of transition on the flow's wire estimates, which read about
# 10% above the extracted layout, under the clock transition limit of 0.75 ns. Without the bound, the branch of
# level 8's split port-1 registers took the weakest pair and 0.91 ns at ss.
export READ_CLOCK_MAX_SLEW = 0.7
# The read buffer drives its 32 registers directly where they lie together, and sign-off holds register clock pins
# to 150 ps at tt, about 0.23 ns at ss. Without this bound four ports took clkbuf_8 and 171 ps at tt.
export READ_BRANCH_MAX_SLEW = 0.23

# The flow's estimates put the macro clock pins up to 0.1 ns later against their read registers at ss than the
# extracted layout, and up to 0.04 ns at ff, so the window sits 0.04 ns higher than revision A's, from 0.10 to
# 0 ns ahead; the read race ECO mends what is still outside on the extracted layout.
export READ_CLOCK_SKEW_WINDOW = -0.10 0.0
