# Command lines of gatesyn (synthesis), laypnr (layout), poppy (simulation) and eqcheck (equivalence)

THREADS ?= 8
PNR_EXE ?= $(shell command -v laypnr)
SIGNOFF_HOME ?= $(realpath $(dir $(realpath $(shell command -v signoff)))..)
KIT := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS := $(KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
    $(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Synthesis; a grade names its constraints and margin by SYNTH_SDC and SYNTH_CLK_UNCERTAINTY, and revision C its
# script by SYNTH_SCRIPT
SYNTH_SDC ?= constraints/srg_func.sdc
SYNTH_CLK_UNCERTAINTY ?= 3.4
SYNTH_SCRIPT ?= tools/synth.tcl
REVC_SYNTH_SCRIPT := tools/synth_revc.tcl
$(SYNTH_DIR)/srg.v: tools/synth.tcl $(SYNTH_SCRIPT) design.json $(RTL_FILES) $(SDC_FILES)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) SIGNOFF_HOME=$(SIGNOFF_HOME) RTL_FILES="$(RTL_FILES)" \
	    SYNTH_SDC=$(SYNTH_SDC) SYNTH_CLK_UNCERTAINTY=$(SYNTH_CLK_UNCERTAINTY) \
	    gatesyn $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "\[FLOW-040\]" $(SYNTH_DIR)/synth.log

# Layout through global placement, by the stock flow on laypnr with the gatesyn netlist. The netlist and the flow
# SDC are put in place by hand and named with -o, so that the flow's own synthesis step never runs.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
    WORK_HOME=$(abspath $(FLOW_WORK)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/srg.v) SDC_FILE=$(abspath $(FLOW_SDC)) SIGNOFF_HOME=$(SIGNOFF_HOME)
FLOW_RESULTS = $(abspath $(FLOW_WORK))/results/sky130hd/srg/base

$(PLACE_DIR)/srg.def: $(SYNTH_DIR)/srg.v $(FLOW_CONFIG) $(FLOW_FILES) $(SDC_FILES)
	rm -rf $(FLOW_WORK) $(PLACE_DIR)
	mkdir -p $(FLOW_RESULTS) $(PLACE_DIR)
	cp $(SYNTH_DIR)/srg.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc place
	$(ORFS) 3_place.odb.def 3_place.odb.v
	cp $(FLOW_RESULTS)/3_place.odb.v $(PLACE_DIR)/srg.v
	cp $(FLOW_RESULTS)/3_place.odb.def $(PLACE_DIR)/srg.def

# Layout from the placement on, by the stock flow on laypnr: clock tree and routing, then the final report, which
# writes the DEF, and the merged GDS. The do- targets run each stage again from the one before.
$(FLOW_RESULTS)/5_route.odb: $(PLACE_DIR)/srg.def $(LAYOUT_FILES) $(SDC_FILES)
	$(ORFS) do-cts do-route

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# Equivalence of the placed netlist with the RTL, in scan's functional setting. eqcheck refuses paths through a
# link and inputs in its working folder, so it runs in the real folder behind build/, with its inputs in in/.
# EQ_LAYOUT, EQ_NETLIST, EQ_RTL_FILES and EQ_STAGES name another layout, its netlist, its RTL and the stages of that
# RTL's synthesis, such as an ECO's.
EQ_LAYOUT ?= $(PLACE_DIR)/srg.def
EQ_NETLIST ?= $(PLACE_DIR)/srg.v
EQ_RTL_FILES ?= $(RTL_FILES)
EQ_STAGES ?= $(SYNTH_DIR)/stages
$(EQ_DIR)/pass: $(EQ_LAYOUT) $(EQ_RTL_FILES) tools/eqcheck/srg.job tools/eqcheck/drop_scan_out.tcl
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(SLOW_LIB) $(SRAM_LIBS) $(EQ_DIR)/in/
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	gatesyn ref --top srg $(addprefix --lib ,$(SLOW_LIB) $(SRAM_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(EQ_RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	tclsh tools/eqcheck/drop_scan_out.tcl $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp tools/eqcheck/srg.job $(EQ_DIR)/srg.job
	cd "$$(realpath $(EQ_DIR))" && eqcheck --config srg.job > eqcheck.out 2>&1; status=$$?; tail -5 eqcheck.out; exit $$status
	touch $@

# Placed-design gate: the scripts' own failures, and every timer warning of a mode's constraints (an unmatched
# name, an unconstrained endpoint, a port without a budget)
PLACED_LIBS = $(SLOW_LIB) $(wildcard $(FLOW_WORK)/sram_views/*.lib)
TIMER_WARNINGS = '^\[WARNING STA-|^Warning: There (is|are) '

$(PLACE_DIR)/checked: $(PLACE_DIR)/srg.def scripts/check_placed.tcl scripts/check_floorplan.tcl $(SDC_FILES)
	rm -f $@
	for mode in func shift; do \
	    PLACED=$(FLOW_RESULTS)/3_place.odb LIBS="$(PLACED_LIBS)" SDC=constraints/$(SDC_PREFIX)_$$mode.sdc \
	        $(PNR_EXE) -no_splash -exit scripts/check_placed.tcl > $(PLACE_DIR)/check_$$mode.log 2>&1 \
	        || { grep FAIL $(PLACE_DIR)/check_$$mode.log; exit 1; }; \
	    if grep -E $(TIMER_WARNINGS) $(PLACE_DIR)/check_$$mode.log; then exit 1; fi; \
	    grep "check_placed:" $(PLACE_DIR)/check_$$mode.log; \
	done
	PLACED=$(FLOW_RESULTS)/3_place.odb FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.odb \
	    $(PNR_EXE) -no_splash -exit scripts/check_floorplan.tcl > $(PLACE_DIR)/check_floorplan.log 2>&1 \
	    || { grep -v "^ok" $(PLACE_DIR)/check_floorplan.log | tail -20; exit 1; }
	grep "check_floorplan:" $(PLACE_DIR)/check_floorplan.log
	touch $@

# Four-state simulation from the resets: no control output unknown. FOURSTATE_RTL names another RTL folder, such as
# the patched copies of revision C.
FOURSTATE_RTL ?=
$(BUILD)/fourstate/pass: tools/fourstate.sh tb/srg_fourstate_tb.sv design.json $(RTL_FILES)
	rm -f $@
	FOURSTATE_DIR=$(abspath $(BUILD)/fourstate) bash tools/fourstate.sh $(FOURSTATE_RTL)
	touch $@

# A bench with checkers of its own on the RTL with the kit's cell models, run from the folder that holds its cases:
# $(call simulate_bench,FOLDER,SOURCES,TOP,PLUSARGS,LOG)
simulate_bench = (cd $(1) && poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads 4 --seed 1 \
    $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(2) --top $(3) $(4)) \
    > $(5) 2>&1

# Scan shift through every chain of the placed netlist, with the kit's cell and SRAM models. The chain lengths
# are those that the placement log reports for the stitching. SCAN_LAYOUT, SCAN_NETLIST, SCAN_STITCH_LOG and
# SCAN_DIR name another layout, such as an ECO's, its netlist and the log that gives its chain lengths.
SCAN_LAYOUT ?= $(PLACE_DIR)/srg.def
SCAN_NETLIST ?= $(PLACE_DIR)/srg.v
SCAN_STITCH_LOG ?= $(FLOW_WORK)/logs/sky130hd/srg/base/3_3_place_gp.log
SCAN_DIR ?= $(BUILD)/scan

$(SCAN_DIR)/pass: $(SCAN_LAYOUT) scripts/scan_shift.tcl tb/srg_scan_tb.sv
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	traced=0; tclsh scripts/scan_shift.tcl $(SCAN_NETLIST) $(SCAN_STITCH_LOG) $(SCAN_DIR)/chains.f || traced=1; \
	simulated=0; poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps --threads 4 --seed 1 \
	    $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	    $(KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	    $(KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	    $(SCAN_NETLIST) tb/srg_scan_tb.sv --top srg_scan_tb -f $(SCAN_DIR)/chains.f \
	    > $(SCAN_DIR)/sim.log 2>&1 || simulated=1; \
	grep -h "^SCAN" $(SCAN_DIR)/sim.log; \
	test $$traced -eq 0 && test $$simulated -eq 0 && grep -q "^SCAN PASS" $(SCAN_DIR)/sim.log \
	    || { echo "scan shift failed, log in $(SCAN_DIR)/sim.log"; exit 1; }
	touch $@

# Hand-off views from the final DEF: abstract LEF and netlist, and the timing model of each corner in a session of
# its own, since with several corners loaded every model gets the slow corner's clock-to-output
$(HANDOFF_DIR)/srg.lef $(HANDOFF_DIR)/srg.v &: $(HANDOFF_LAYOUT)/srg.def scripts/write_abstract.tcl scripts/final_layout.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	LEFS="$(LAYOUT_LEFS)" FINAL_DEF=$< ABSTRACT=$(HANDOFF_DIR)/srg.lef NETLIST=$(HANDOFF_DIR)/srg.v \
	    $(PNR_EXE) -no_splash -threads $(THREADS) -exit scripts/write_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	    || { rm -f $(HANDOFF_DIR)/srg.lef $(HANDOFF_DIR)/srg.v; tail -5 $(HANDOFF_WORK)/abstract.log; exit 1; }

$(HANDOFF_WORK)/writer_%.lib: $(HANDOFF_LAYOUT)/srg.def $(HANDOFF_LAYOUT)/srg_%.spef $(MODEL_SDC) \
    scripts/write_timing_model.tcl scripts/final_layout.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	LEFS="$(LAYOUT_LEFS)" FINAL_DEF=$(HANDOFF_LAYOUT)/srg.def FINAL_SPEF_DIR=$(HANDOFF_LAYOUT) CORNER=$* MODEL_SDC=$(MODEL_SDC) \
	    LIBERTY=$@ SIGNOFF_HOME=$(SIGNOFF_HOME) $(PNR_EXE) -no_splash -threads $(THREADS) -exit \
	    scripts/write_timing_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	    || { rm -f $@; tail -5 $(HANDOFF_WORK)/model_$*.log; exit 1; }

# The model's arcs from the flat timing of the hand-off netlist and SPEF: the budget drive's transitions and slacks,
# the tables, then each input's capacitance fitted to the budget drive
MODEL_TIMING_ENV = NETLIST=$(HANDOFF_DIR)/srg.v SPEF=$(HANDOFF_LAYOUT)/srg_$*.spef SDC=$(MODEL_SDC) CORNER=$* \
    WORK=$(HANDOFF_WORK) SIGNOFF_HOME=$(SIGNOFF_HOME)
MODEL_ARCS_ENV = $(MODEL_TIMING_ENV) WRITER_LIBERTY=$(HANDOFF_WORK)/writer_$*.lib CLOCK_MAX_TRANSITION=$(CLOCK_MAX_TRANSITION) \
    BUDGET_SLEWS=$(HANDOFF_WORK)/budget_$*.txt

$(HANDOFF_WORK)/budget_%.txt: $(HANDOFF_DIR)/srg.v $(HANDOFF_LAYOUT)/srg_%.spef $(MODEL_SDC) $(HANDOFF_WORK)/writer_%.lib \
    scripts/write_timing_arcs.tcl scripts/model_timing.tcl
	$(MODEL_ARCS_ENV) STEP=slews $(PNR_EXE) -no_splash -threads $(THREADS) -exit scripts/write_timing_arcs.tcl \
	    > $(HANDOFF_WORK)/budget_$*.log 2>&1 || { rm -f $@; tail -5 $(HANDOFF_WORK)/budget_$*.log; exit 1; }

$(HANDOFF_WORK)/arcs_%.lib: $(HANDOFF_WORK)/budget_%.txt
	$(MODEL_ARCS_ENV) STEP=arcs LIBERTY=$@ $(PNR_EXE) -no_splash -threads $(THREADS) -exit scripts/write_timing_arcs.tcl \
	    > $(HANDOFF_WORK)/arcs_$*.log 2>&1 || { rm -f $@; tail -5 $(HANDOFF_WORK)/arcs_$*.log; exit 1; }
	grep -h "^arcs" $(HANDOFF_WORK)/arcs_$*.log

$(HANDOFF_DIR)/srg_%.lib: $(HANDOFF_WORK)/arcs_%.lib scripts/fit_pin_loads.tcl
	$(MODEL_TIMING_ENV) LIBERTY=$< BUDGET_SLEWS=$(HANDOFF_WORK)/budget_$*.txt PIN_LOADS=$(HANDOFF_WORK)/pin_loads_$*.txt \
	    FINAL_LIBERTY=$@ $(PNR_EXE) -no_splash -threads $(THREADS) -exit scripts/fit_pin_loads.tcl \
	    > $(HANDOFF_WORK)/pin_loads_$*.log 2>&1 || { rm -f $@; tail -5 $(HANDOFF_WORK)/pin_loads_$*.log; exit 1; }

.PRECIOUS: $(HANDOFF_WORK)/writer_%.lib $(HANDOFF_WORK)/budget_%.txt $(HANDOFF_WORK)/arcs_%.lib

# Each model reads without a warning in synthesis, with the kit's cells of its corner, and in both timers, in the
# top of one instance that the harness writes
$(HANDOFF_WORK)/model_read_%.txt: $(HANDOFF_DIR)/srg_%.lib $(HANDOFF_WORK)/model_correlation_%.txt
	rm -f $@
	cd $(HANDOFF_WORK) && gatesyn --top srg_model_top --lib $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$*.lib \
	    --lib $(abspath $<) --threads $(THREADS) -o read_$*.v model_top.v > read_synthesis_$*.log 2>&1
	echo "read_liberty $(abspath $<)" > $(HANDOFF_WORK)/read_$*.tcl
	$(PNR_EXE) -no_splash -exit $(HANDOFF_WORK)/read_$*.tcl > $(HANDOFF_WORK)/read_layout_$*.log 2>&1
	sta -no_splash -exit $(HANDOFF_WORK)/read_$*.tcl > $(HANDOFF_WORK)/read_timing_$*.log 2>&1
	! grep -i -H "warn" $(HANDOFF_WORK)/read_synthesis_$*.log $(HANDOFF_WORK)/read_layout_$*.log \
	    $(HANDOFF_WORK)/read_timing_$*.log
	echo "srg_$*.lib read without a warning in synthesis and both timers" > $@

# Correlation of a model with the flat timing at one corner: the flat side, the model side at the flat run's
# reference arrivals, and the comparison. CORRELATION_MODEL names another model (% for the corner), such as the
# writer's, under another CORRELATION_TAG, and CORRELATION_REFERENCE=none leaves the reference arrivals out.
CORRELATION_MODEL := $(HANDOFF_DIR)/srg_%.lib
CORRELATION_REFERENCE := yes
CORRELATION_TAG := model
$(HANDOFF_WORK)/$(CORRELATION_TAG)_correlation_%.txt: $(CORRELATION_MODEL) $(HANDOFF_DIR)/srg.v $(HANDOFF_LAYOUT)/srg_%.spef \
    $(MODEL_SDC) scripts/correlate_timing.tcl scripts/compare_timing.tcl scripts/model_timing.tcl $(wildcard signoff/pending)
	rm -f $@
	$(MODEL_TIMING_ENV) SIDE=flat MODEL=$(subst %,$*,$(CORRELATION_MODEL)) FIGURES=$(HANDOFF_WORK)/$(CORRELATION_TAG)_flat_$*.txt \
	    $(PNR_EXE) -no_splash -threads $(THREADS) -exit scripts/correlate_timing.tcl \
	    > $(HANDOFF_WORK)/$(CORRELATION_TAG)_flat_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(CORRELATION_TAG)_flat_$*.log; exit 1; }
	$(MODEL_TIMING_ENV) SIDE=model MODEL=$(subst %,$*,$(CORRELATION_MODEL)) REFERENCE=$(CORRELATION_REFERENCE) \
	    FLAT_FIGURES=$(HANDOFF_WORK)/$(CORRELATION_TAG)_flat_$*.txt FIGURES=$(HANDOFF_WORK)/$(CORRELATION_TAG)_model_$*.txt \
	    $(PNR_EXE) -no_splash -threads $(THREADS) -exit scripts/correlate_timing.tcl \
	    > $(HANDOFF_WORK)/$(CORRELATION_TAG)_model_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(CORRELATION_TAG)_model_$*.log; exit 1; }
	tclsh scripts/compare_timing.tcl $(MODEL_LEVEL) $* $(HANDOFF_WORK)/$(CORRELATION_TAG)_flat_$*.txt \
	    $(HANDOFF_WORK)/$(CORRELATION_TAG)_model_$*.txt $@.table signoff/pending > $@.log 2>&1; status=$$?; \
	    grep -h "^FIGURE\|^FAIL\|comparisons" $@.log; grep -c "^MISS" $@.log | sed 's/^/misses: /'; \
	    test $$status -eq 0 && cp $@.table $@

# Revision B: the ECO script on revision A's final database and parasitics, in a flow variant of its own, and the
# merged GDS of its result by the stock flow's stream step
REVB_RESULTS = $(abspath $(FLOW_WORK))/results/sky130hd/srg/revb
REVB_LOGS = $(abspath $(FLOW_WORK))/logs/sky130hd/srg/revb
REVB_SDC := constraints/srg_flow.sdc eco/srg_revb.sdc
REVB_START_SPEFS := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(FINAL_DIR)/srg_$(corner).spef)

$(REVB_RESULTS)/6_final.def $(REVB_RESULTS)/eco_note.txt &: $(FINAL_DIR)/srg.def $(REVB_START_SPEFS) eco/revb.tcl \
    eco/srg_revb.sdc $(SDC_FILES) flow/global_route.tcl flow/padding.tcl
	rm -rf $(REVB_RESULTS) $(REVB_LOGS)
	mkdir -p $(REVB_RESULTS) $(REVB_LOGS)
	START_ODB=$(FINAL_RESULTS)/6_final.odb START_SPEF_DIR=$(FINAL_DIR) SRAM_LIBS="$(wildcard $(FLOW_WORK)/sram_views/*.lib)" \
	    ECO_SDC="$(REVB_SDC)" LAYOUT_RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
	    RESULT_ODB=$(REVB_RESULTS)/6_final.odb RESULT_DEF=$(REVB_RESULTS)/6_final.def ECO_NOTE=$(REVB_RESULTS)/eco_note.txt \
	    SIGNOFF_HOME=$(SIGNOFF_HOME) $(PNR_EXE) -no_splash -threads $(THREADS) -exit eco/revb.tcl \
	    > $(REVB_LOGS)/eco.log 2>&1 || { rm -f $(REVB_RESULTS)/6_final.def; tail -20 $(REVB_LOGS)/eco.log; exit 1; }

$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_final.def
	mkdir -p $(REVB_LOGS)
	$(ORFS) FLOW_VARIANT=revb do-gds

# ECO stage of a grade (FINAL_ECO names its script) on the routed layout and its parasitics, in a flow variant of its
# own, and the merged GDS of its result by the stock flow's stream step. With ECO_ROUNDS = 2 the stage runs the script
# a second time on the first round's layout (kept in round1/) and its parasitics extracted as the project's checks
# extract them, with ECO_ROUND2_TRIGGER_WINDOW as its trigger; the note gives both rounds.
ECO_RESULTS = $(abspath $(FLOW_WORK))/results/sky130hd/srg/eco
ECO_LOGS = $(abspath $(FLOW_WORK))/logs/sky130hd/srg/eco
ECO_START_SPEFS = $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(ROUTED_DIR)/srg_$(corner).spef)
ECO_ROUNDS ?= 1
ECO_ROUND2_TRIGGER_WINDOW ?= -0.2 0.0
ECO_FIRST = $(if $(filter 2,$(ECO_ROUNDS)),$(ECO_RESULTS)/round1,$(ECO_RESULTS))
ECO_RUN = SRAM_LIBS="$(wildcard $(FLOW_WORK)/sram_views/*.lib)" ECO_SDC="$(FLOW_SDC)" \
    LAYOUT_RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre SIGNOFF_HOME=$(SIGNOFF_HOME) \
    $(PNR_EXE) -no_splash -threads $(THREADS) -exit $(FINAL_ECO)

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/eco_note.txt &: $(ROUTED_DIR)/srg.def $(ECO_START_SPEFS) $(FINAL_ECO) \
    flow/read_skew.tcl flow/global_route.tcl $(SDC_FILES)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_FIRST) $(ECO_LOGS)
	START_ODB=$(FLOW_RESULTS)/6_final.odb START_SPEF_DIR=$(ROUTED_DIR) RESULT_ODB=$(ECO_FIRST)/6_final.odb \
	    RESULT_DEF=$(ECO_FIRST)/6_final.def ECO_NOTE=$(ECO_FIRST)/eco_note.txt $(ECO_RUN) \
	    > $(ECO_LOGS)/eco.log 2>&1 || { rm -f $(ECO_FIRST)/6_final.def; tail -20 $(ECO_LOGS)/eco.log; exit 1; }
	grep -h "^Ports\|cells resized" $(ECO_FIRST)/eco_note.txt
	test "$(ECO_ROUNDS)" != 2 || for corner in ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min; do \
	    LEFS="$(LAYOUT_LEFS)" FINAL_DEF=$(ECO_FIRST)/6_final.def SPEF=$(ECO_FIRST)/srg_$${corner%%:*}.spef \
	    RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$${corner#*:}.calibre \
	    openroad -no_splash -threads $(THREADS) -exit scripts/extract.tcl > $(ECO_LOGS)/extract_$${corner%%:*}.log 2>&1 \
	    || { tail -5 $(ECO_LOGS)/extract_$${corner%%:*}.log; exit 1; }; \
	done
	test "$(ECO_ROUNDS)" != 2 || { START_ODB=$(ECO_FIRST)/6_final.odb START_SPEF_DIR=$(ECO_FIRST) \
	    ECO_TRIGGER_WINDOW="$(ECO_ROUND2_TRIGGER_WINDOW)" ECO_TITLE="$(ECO_TITLE), second round" \
	    RESULT_ODB=$(ECO_RESULTS)/6_final.odb RESULT_DEF=$(ECO_RESULTS)/6_final.def \
	    ECO_NOTE=$(ECO_FIRST)/eco_note_round2.txt $(ECO_RUN) > $(ECO_LOGS)/eco_round2.log 2>&1 \
	    || { rm -f $(ECO_RESULTS)/6_final.def; tail -20 $(ECO_LOGS)/eco_round2.log; exit 1; }; \
	    grep -h "^Ports\|cells resized" $(ECO_FIRST)/eco_note_round2.txt; \
	    { cat $(ECO_FIRST)/eco_note.txt; echo; cat $(ECO_FIRST)/eco_note_round2.txt; } > $(ECO_RESULTS)/eco_note.txt; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO_LOGS)
	$(ORFS) FLOW_VARIANT=eco do-gds

# Revision C: the ECO script on revision B's routed database and parasitics, in a flow variant of its own, with the
# index registers named as synthesis names them in the patched RTL's netlist, and the merged GDS of its result. The
# ECO log gives the chain lengths after the change in the stitching log's form.
REVC_RESULTS = $(abspath $(FLOW_WORK))/results/sky130hd/srg/revc
REVC_LOGS = $(abspath $(FLOW_WORK))/logs/sky130hd/srg/revc
REVC_START_SPEFS := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(REVB_DIR)/srg_$(corner).spef)

$(REVC_RESULTS)/6_final.def $(REVC_RESULTS)/6_final.v $(REVC_RESULTS)/eco_note.txt &: $(REVB_RESULTS)/6_final.def \
    $(REVC_START_SPEFS) $(REVC_SYNTH_DIR)/srg.v eco/revc.tcl eco/srg_revb.sdc $(SDC_FILES) flow/global_route.tcl \
    flow/padding.tcl
	rm -rf $(REVC_RESULTS) $(REVC_LOGS)
	mkdir -p $(REVC_RESULTS) $(REVC_LOGS)
	START_ODB=$(REVB_RESULTS)/6_final.odb START_SPEF_DIR=$(REVB_DIR) SRAM_LIBS="$(wildcard $(FLOW_WORK)/sram_views/*.lib)" \
	    ECO_SDC="$(REVB_SDC)" LAYOUT_RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
	    SYNTH_NETLIST=$(REVC_SYNTH_DIR)/srg.v RESULT_ODB=$(REVC_RESULTS)/6_final.odb RESULT_DEF=$(REVC_RESULTS)/6_final.def \
	    RESULT_NETLIST=$(REVC_RESULTS)/6_final.v ECO_NOTE=$(REVC_RESULTS)/eco_note.txt \
	    $(PNR_EXE) -no_splash -threads $(THREADS) -exit eco/revc.tcl \
	    > $(REVC_LOGS)/eco.log 2>&1 || { rm -f $(REVC_RESULTS)/6_final.def; tail -20 $(REVC_LOGS)/eco.log; exit 1; }
	grep -h "^Scan chain\|^scan:" $(REVC_LOGS)/eco.log

$(REVC_RESULTS)/6_final.gds: $(REVC_RESULTS)/6_final.def
	mkdir -p $(REVC_LOGS)
	$(ORFS) FLOW_VARIANT=revc do-gds

# Compact derivative: the patched RTL of revision C with its units kept as modules, by the synthesis rule above with
# SYNTH_SCRIPT set to COMPACT_SYNTH_SCRIPT, built against the border times committed in COMPACT_BORDERS.
# COMPACT_WRITE_BORDERS=1 writes that file anew in place of reading it, once, when the kept modules' ports change.
COMPACT_SYNTH_SCRIPT := tools/synth_compact.tcl
COMPACT_BORDERS := tools/srg_compact_borders.txt
ifeq ($(SYNTH_SCRIPT),$(COMPACT_SYNTH_SCRIPT))
$(SYNTH_DIR)/srg.v: $(if $(filter 1,$(COMPACT_WRITE_BORDERS)),,$(COMPACT_BORDERS))
endif

# Five flop levels derivative: the compact derivative's script with level 5 kept as an SRAM level, against border
# times of its own. flow-outline sizes an outline from the netlist by the flow's settings.
FL5_SYNTH_SCRIPT := tools/synth_fl5.tcl
FL5_BORDERS := tools/srg_fl5_borders.txt
ifeq ($(SYNTH_SCRIPT),$(FL5_SYNTH_SCRIPT))
$(SYNTH_DIR)/srg.v: $(COMPACT_SYNTH_SCRIPT) $(if $(filter 1,$(COMPACT_WRITE_BORDERS)),,$(COMPACT_BORDERS))
endif

.PHONY: flow-outline
flow-outline: $(SYNTH_DIR)/srg.v
	$(ORFS) outline SPARE_AREA=$(SPARE_AREA)

# Metal revision M1: the ECO script on the compact derivative's final database and parasitics, in a flow variant of
# the derivative's flow, and the merged GDS of its result. Make runs these with the derivative's settings, so that
# FLOW_WORK is the derivative's. The ECO log gives the chain lengths after the change in the stitching log's form.
M1_RESULTS = $(abspath $(FLOW_WORK))/results/sky130hd/srg/m1
M1_LOGS = $(abspath $(FLOW_WORK))/logs/sky130hd/srg/m1
M1_START_SPEFS = $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(FINAL_DIR)/srg_$(corner).spef)

$(M1_RESULTS)/6_final.def $(M1_RESULTS)/6_final.v $(M1_RESULTS)/eco_note.txt $(M1_RESULTS)/spares_taken.txt &: \
    $(FINAL_DIR)/srg.def $(M1_START_SPEFS) eco/srg_compact_m1.tcl $(FLOW_SDC) flow/global_route.tcl flow/padding.tcl
	rm -rf $(M1_RESULTS) $(M1_LOGS)
	mkdir -p $(M1_RESULTS) $(M1_LOGS)
	START_ODB=$(ECO_RESULTS)/6_final.odb START_SPEF_DIR=$(FINAL_DIR) SRAM_LIBS="$(wildcard $(FLOW_WORK)/sram_views/*.lib)" \
	    ECO_SDC="$(FLOW_SDC)" LAYOUT_RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
	    RESULT_ODB=$(M1_RESULTS)/6_final.odb RESULT_DEF=$(M1_RESULTS)/6_final.def RESULT_NETLIST=$(M1_RESULTS)/6_final.v \
	    ECO_NOTE=$(M1_RESULTS)/eco_note.txt SPARES_TAKEN=$(M1_RESULTS)/spares_taken.txt \
	    $(PNR_EXE) -no_splash -threads $(THREADS) -exit eco/srg_compact_m1.tcl \
	    > $(M1_LOGS)/eco.log 2>&1 || { rm -f $(M1_RESULTS)/6_final.def; grep "^FAIL" $(M1_LOGS)/eco.log; tail -5 $(M1_LOGS)/eco.log; exit 1; }
	grep -h "^estimate worst\|^Scan chain\|^scan:" $(M1_LOGS)/eco.log

$(M1_RESULTS)/6_final.gds: $(M1_RESULTS)/6_final.def
	mkdir -p $(M1_LOGS)
	$(ORFS) FLOW_VARIANT=m1 do-gds
