# srg on sky130hd, OpenROAD-flow-scripts settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = srg
export DESIGN_NICKNAME = srg
export PLATFORM = sky130hd
export WORK_HOME ?= $(PROJECT_DIR)/build/pnr
export NUM_CORES ?= 8

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/srg.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/srg_flow.sdc

# SRAMs: run-time copies of the kit's views, made below
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS = $(WORK_HOME)/sram_views
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro)_TT_1p8V_25C.lib)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# Corners: the macros have a typical view only, which stands in at both
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Floorplan
include $(FLOW_DIR)/outline.mk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/io.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Signals and clocks stay below the met5 straps
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4

# Placement
#
# Cells fill only about 12% of the rows outside the macros. A target density of
# 0.45 keeps the register clusters near 65% after repair, with room for the hold
# buffers of a later ECO. The macro halo is a soft blockage that keeps the
# placer out of the pin channels.
export PLACE_DENSITY = 0.45
export MACRO_PLACE_HALO = 40 40
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/padding.tcl

# Run-time SRAM views
$(SRAM_VIEWS)/%.lef: $(SRAM_KIT)/lef/%.lef $(FLOW_DIR)/sram_views.tcl
	tclsh $(FLOW_DIR)/sram_views.tcl lef $< $@

$(SRAM_VIEWS)/%.lib: $(SRAM_KIT)/lib/%.lib $(FLOW_DIR)/sram_views.tcl
	tclsh $(FLOW_DIR)/sram_views.tcl lib $< $@

# Outline from the first synthesized netlist, fixed at RTL freeze
.PHONY: outline
OUTLINE_FILE ?= $(FLOW_DIR)/outline.mk
outline: $(ADDITIONAL_LEFS)
	NETLIST=$(SYNTH_NETLIST_FILES) OUTLINE=$(OUTLINE_FILE) SPARE_AREA=$(SPARE_AREA) \
	  $(OPENROAD_EXE) -no_splash -exit $(FLOW_DIR)/size_outline.tcl
-include $(FLOW_DIR)/layout.mk
