# Nacrite-SRG: synthesis, layout, equivalence and sign-off runs, all built into build/

BUILD := build
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Constraints of each mode: constraints/SDC_PREFIX_MODE.sdc. The 100 MHz grade's files, and the revision B limits
# that they read, count only for the grade; the compact derivative names its own.
SDC_PREFIX := srg
ifeq ($(SDC_PREFIX),srg)
SDC_FILES := $(filter-out constraints/srg_100m_% constraints/srg_compact_%,$(wildcard constraints/*.sdc))
else
SDC_FILES := $(wildcard constraints/*.sdc) eco/srg_revb.sdc
endif
SYNTH_DIR := $(BUILD)/synth
FLOW_CONFIG ?= flow/config.mk
LAYOUT_FILES := $(addprefix flow/,layout.mk padding.tcl clock_trunk.tcl read_clock.tcl read_skew.tcl cts.tcl cts_finish.tcl \
    global_route.tcl after_global_route.tcl)
# The grade's, the compact derivative's and the low-power stepping's own flow files (flow/srg_100m*, flow/srg_compact*,
# flow/srg_lp*) count only for them
VARIANT_FLOW_FILES := $(wildcard flow/srg_100m* flow/srg_compact* flow/srg_lp*)
OWN_FLOW_FILES := $(filter $(basename $(FLOW_CONFIG))%,$(VARIANT_FLOW_FILES))
FLOW_FILES := $(filter-out $(FLOW_CONFIG) $(LAYOUT_FILES) $(filter-out $(OWN_FLOW_FILES),$(VARIANT_FLOW_FILES)), \
    $(wildcard $(dir $(FLOW_CONFIG))*))
FLOW_SDC := constraints/srg_flow.sdc
FLOW_WORK := $(BUILD)/pnr
PLACE_DIR := $(BUILD)/place
EQ_DIR := $(BUILD)/equivalence
FINAL_DIR := $(BUILD)/final
ROUTED_DIR := $(BUILD)/routed
CHECK_DIR := $(BUILD)/checks
HANDOFF_DIR := $(BUILD)/handoff/srg
HANDOFF_WORK := $(BUILD)/handoff/work
MODEL_SDC := $(HANDOFF_WORK)/srg_func_model.sdc
SIGNOFF_CONFIG := signoff/srg.toml
REVB_DIR := $(BUILD)/revb
REVB_SIGNOFF_CONFIG := signoff/srg_revb.toml
REVC_DIR := $(BUILD)/revc
REVC_SYNTH_DIR := $(REVC_DIR)/synth
REVC_SIGNOFF_CONFIG := signoff/srg_revc.toml
HANDOFF_LAYOUT := $(FINAL_DIR)
HANDOFF_EXTRA :=
MODEL_EXTRA :=
# Revision A closes its read race by the grade's ECO stage (set ahead of the include, whose rule names the script
# among its prerequisites); every other level that lays out anew names its own stage.
FINAL_ECO := eco/srg_100m_race.tcl
# Revision A's stage runs twice. In release 1.9 its one round chose level 8's macro B port 0 again, within 20 ps of
# the window's end, and the rerouted branch came out of extraction with the port's registers 0.227 ns ahead of its
# pin, 27 ps outside the read race check's window. The second round starts from the first's extracted layout and
# takes only ports outside the check's window (ECO_ROUND2_TRIGGER_WINDOW, -0.2 to 0 ns). Every other level that
# names a stage sets one round.
ECO_ROUNDS := 2
ECO_TITLE ?= Read race ECO of revision A on its routed database
export ECO_TITLE

include tools/tools.mk

.PHONY: all synth place placed-checks route final images checks handoff equivalence early bench limits fourstate ci signoff \
    clean revb revb-checks revb-handoff revb-signoff

all: ci

synth: $(SYNTH_DIR)/srg.v

place: $(PLACE_DIR)/srg.def

placed-checks: $(PLACE_DIR)/checked

route: $(FLOW_RESULTS)/5_route.odb

final: $(FINAL_DIR)/srg.def $(FINAL_DIR)/srg.gds

# Final layout: the DEF as written by the flow, or by the ECO stage that FINAL_ECO names, and its GDS with every pin
# shape drawn on the metal as well, so that the chip's wires reach them. FINAL_ECO and ECO_ROUNDS are set above.
FINAL_RESULTS = $(if $(FINAL_ECO),$(ECO_RESULTS),$(FLOW_RESULTS))
$(FINAL_DIR)/srg.def: $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $(FINAL_RESULTS)/6_final.def $@

$(FINAL_DIR)/srg.gds: $(FINAL_RESULTS)/6_final.gds flow/pin_shapes.py
	mkdir -p $(FINAL_DIR)
	klayout -b -rd input=$< -rd output=$@ -r flow/pin_shapes.py

# Pictures of the final layout and of its clock trees
images: $(FINAL_DIR)/srg.def
	DEF=$< LEFS="$(LAYOUT_LEFS)" LAYOUT_IMAGE=$(FINAL_DIR)/srg_layout.png CLOCK_IMAGE=$(FINAL_DIR)/srg_clock.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/images.tcl

# Parasitics of the final layout at each corner for the project's own checks, from the kit's extraction rules:
# maximum at ss, nominal at tt, minimum at ff
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
LAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(FLOW_WORK)/sram_views/*.lef)
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(if $(findstring ss_,$*),max,$(if $(findstring tt_,$*),nom,min)).calibre

EXTRACT = LEFS="$(LAYOUT_LEFS)" FINAL_DEF=$< RULES=$(RCX_RULES) SPEF=$@ \
    openroad -no_splash -threads $(THREADS) -exit scripts/extract.tcl > $(@D)/extract_$*.log 2>&1 \
    || { tail -5 $(@D)/extract_$*.log; exit 1; }

$(FINAL_DIR)/srg_%.spef: $(FINAL_DIR)/srg.def scripts/extract.tcl
	$(EXTRACT)

$(REVB_DIR)/srg_%.spef: $(REVB_DIR)/srg.def scripts/extract.tcl
	$(EXTRACT)

# The routed layout ahead of an ECO stage, and its parasitics, which the stage starts from
$(ROUTED_DIR)/srg.def: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(ROUTED_DIR)
	cp $(FLOW_RESULTS)/6_final.def $@

$(ROUTED_DIR)/srg_%.spef: $(ROUTED_DIR)/srg.def scripts/extract.tcl
	$(EXTRACT)

# The project's own checks of the final layout; every one runs, and any failure fails the target. CHECK_LAYOUT and
# HOLD_UNCERTAINTY name another layout and its margin.
CHECK_LAYOUT := $(FINAL_DIR)
HOLD_UNCERTAINTY := 0.04
CHECK_ENV = LEFS="$(LAYOUT_LEFS)" FINAL_DEF=$(CHECK_LAYOUT)/srg.def FINAL_SPEF_DIR=$(CHECK_LAYOUT) SIGNOFF_HOME=$(SIGNOFF_HOME) \
    CHECK_DIR=$(CHECK_DIR) SDC_PREFIX=$(SDC_PREFIX)
CHECKS := insertion clock_slew:func clock_slew:shift sram_slew read_race hold_buffers pins same_clock_paths

checks: $(CHECK_LAYOUT)/srg.def $(foreach corner,$(CORNERS),$(CHECK_LAYOUT)/srg_$(corner).spef)
	@mkdir -p $(CHECK_DIR); failed=0; \
	for check in $(CHECKS); do \
	    script=$${check%%:*}; mode=$${check#*:}; log=$(CHECK_DIR)/$$(echo $$check | tr : _).log; \
	    if $(CHECK_ENV) CHECK_MODE=$$mode HOLD_UNCERTAINTY=$(HOLD_UNCERTAINTY) \
	        openroad -no_splash -threads $(THREADS) -exit scripts/check_$$script.tcl > $$log 2>&1; \
	    then echo "pass $$check"; else echo "FAIL $$check"; failed=$$((failed + 1)); fi; \
	    grep -h "^FIGURE\|^FAIL" $$log | head -20; \
	done; \
	test $$failed -eq 0

# Revision A's pin places, which the 100 MHz grade keeps: generated from revision A's final DEF and committed
.PHONY: pin-places
pin-places: $(FINAL_DIR)/srg.def scripts/write_pin_places.tcl scripts/final_layout.tcl
	LEFS="$(LAYOUT_LEFS)" FINAL_DEF=$< PIN_PLACES=flow/srg_100m_pins.tcl openroad -no_splash -threads $(THREADS) -exit \
	    scripts/write_pin_places.tcl

# Setup slack of the final layout by path class (scripts/report_path_classes.tcl) at ss, with the functional
# constraints of PATH_CLASS_SDC; 'make gap' times revision A's layout with the 100 MHz grade's constraints
PATH_CLASS_SDC = constraints/$(SDC_PREFIX)_func.sdc
.PHONY: path-classes gap
path-classes: $(CHECK_LAYOUT)/srg.def $(CHECK_LAYOUT)/srg_ss_100C_1v60.spef
	@mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) MODE_SDC=$(PATH_CLASS_SDC) openroad -no_splash -threads $(THREADS) -exit scripts/report_path_classes.tcl \
	    > $(CHECK_DIR)/path_classes.log 2>&1 || { tail -5 $(CHECK_DIR)/path_classes.log; exit 1; }
	sed -n '/^class /,$$p' $(CHECK_DIR)/path_classes.log | grep -v '^FIGURE'

gap:
	$(MAKE) --no-print-directory path-classes PATH_CLASS_SDC=constraints/srg_100m_func.sdc CHECK_DIR=$(BUILD)/gap_100m

# Hand-off views of the final layout: copies of the GDS, parasitics and constraints, the abstract, netlist and
# timing models that tools.mk writes, and the pin order. A view that is missing or fails its check fails the target.
# HANDOFF_LAYOUT names another layout, and HANDOFF_EXTRA the views that only it has.
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
HANDOFF_SDCS := srg_func.sdc srg_shift.sdc srg_common.sdc
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,README.rst srg.gds srg.lef srg.v srg_pins.txt $(HANDOFF_SDCS) \
    $(foreach corner,$(VIEW_CORNERS),srg_$(corner).lib srg_$(corner).spef) $(HANDOFF_EXTRA))
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/srg_$(corner).spef $(REVB_DIR)/srg_$(corner).spef \
    $(ROUTED_DIR)/srg_$(corner).spef)

handoff: $(HANDOFF_WORK)/checked

$(HANDOFF_DIR)/README.rst: doc/handoff.rst
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/srg.gds: $(HANDOFF_LAYOUT)/srg.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/srg_%.spef: $(HANDOFF_LAYOUT)/srg_%.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/srg_%.sdc: constraints/srg_%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/srg_revb.sdc: eco/srg_revb.sdc
	mkdir -p $(@D)
	cp $< $@

ECO_NOTE_SOURCE := $(REVB_DIR)
$(HANDOFF_DIR)/eco_note.txt: $(ECO_NOTE_SOURCE)/eco_note.txt
	mkdir -p $(@D)
	cp $< $@

# Constraints of the timing models: the functional mode's, with the files that it reads put in place and without
# set_driving_cell, which the models would count into every arc from the clock ports. MODEL_EXTRA adds a
# revision's own limits.
MODEL_FUNC_SDC := constraints/$(SDC_PREFIX)_func.sdc
$(MODEL_SDC): $(MODEL_FUNC_SDC) constraints/srg_common.sdc eco/srg_revb.sdc $(MODEL_EXTRA)
	mkdir -p $(@D)
	sed -e '/^source constraints\/srg_common.sdc$$/{r constraints/srg_common.sdc' -e 'd;}' \
	    -e '/^source eco\/srg_revb.sdc$$/{r eco/srg_revb.sdc' -e 'd;}' $(MODEL_FUNC_SDC) \
	    | grep -v '^set_driving_cell' > $@
	$(if $(MODEL_EXTRA),cat $(MODEL_EXTRA) >> $@)
	! grep -q '^source \(constraints\|eco\)/\|set_driving_cell' $@

$(HANDOFF_DIR)/srg_pins.txt: $(HANDOFF_LAYOUT)/srg.def scripts/write_pin_order.tcl scripts/final_layout.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	LEFS="$(LAYOUT_LEFS)" FINAL_DEF=$< PIN_ORDER=$@ openroad -no_splash -threads $(THREADS) -exit \
	    scripts/write_pin_order.tcl > $(HANDOFF_WORK)/pin_order.log 2>&1 \
	    || { rm -f $@; tail -5 $(HANDOFF_WORK)/pin_order.log; exit 1; }

HANDOFF_CHECKS := abstract:openroad timing_models:sta netlist:sta

# Timing models: the clock pins' stated transition is the clock path limit, and the pending list names a level's
# listed misses by the level's name
CLOCK_MAX_TRANSITION := 0.75
MODEL_LEVEL = $(notdir $(HANDOFF_DIR))
export CLOCK_MAX_TRANSITION
# RUN_INDEX=1 makes the model check require the arcs of m_axis_tdata[63:60], which only revision C drives
RUN_INDEX := 0

# PIN_ORDER_REFERENCE names revision A's pin order, which another revision or grade must keep.
PIN_ORDER_REFERENCE :=
$(HANDOFF_WORK)/checked: $(HANDOFF_VIEWS) $(foreach check,$(HANDOFF_CHECKS),scripts/check_$(firstword $(subst :, ,$(check))).tcl) \
    scripts/check_pin_order.py $(PIN_ORDER_REFERENCE)
	@rm -f $@; mkdir -p $(HANDOFF_WORK); failed=0; \
	for view in $(HANDOFF_VIEWS); do \
	    test -s $$view || { echo "FAIL $$view is missing"; failed=$$((failed + 1)); }; \
	done; \
	for check in $(HANDOFF_CHECKS); do \
	    script=$${check%%:*}; tool=$${check#*:}; log=$(HANDOFF_WORK)/check_$$script.log; \
	    if LEFS="$(LAYOUT_LEFS)" FINAL_DEF=$(HANDOFF_LAYOUT)/srg.def ABSTRACT=$(HANDOFF_DIR)/srg.lef HANDOFF=$(HANDOFF_DIR) \
	        WORK=$(HANDOFF_WORK) RUN_INDEX=$(RUN_INDEX) $$tool -no_splash -threads $(THREADS) -exit scripts/check_$$script.tcl > $$log 2>&1 \
	        && ! grep -m 5 -E '^Warning [0-9]+:' $$log; \
	    then echo "pass $$script"; else echo "FAIL $$script, log in $$log"; failed=$$((failed + 1)); fi; \
	    grep -h "^ok\|^FIGURE\|^FAIL" $$log | head -20; \
	done; \
	log=$(HANDOFF_WORK)/check_pin_order.log; \
	if python3 scripts/check_pin_order.py $(HANDOFF_DIR)/srg_pins.txt $(HANDOFF_LAYOUT)/srg.def \
	    $(if $(PIN_ORDER_REFERENCE),--same-order-as $(PIN_ORDER_REFERENCE)) > $$log 2>&1; \
	then echo "pass pin_order"; else echo "FAIL pin_order, log in $$log"; failed=$$((failed + 1)); fi; \
	grep -h "^ok\|^FIGURE\|^FAIL" $$log | head -20; \
	for corner in $(VIEW_CORNERS); do \
	    if $(MAKE) --no-print-directory $(HANDOFF_WORK)/model_correlation_$$corner.txt > /dev/null; \
	    then echo "pass correlation $$corner"; grep -h "| all |\|compared" $(HANDOFF_WORK)/model_correlation_$$corner.txt; \
	    else echo "FAIL correlation $$corner, log in $(HANDOFF_WORK)/model_correlation_$$corner.txt.log"; \
	        failed=$$((failed + 1)); fi; \
	done; \
	for corner in $(VIEW_CORNERS); do \
	    $(MAKE) --no-print-directory $(HANDOFF_WORK)/model_read_$$corner.txt > /dev/null \
	        && cat $(HANDOFF_WORK)/model_read_$$corner.txt || { echo "FAIL srg_$$corner.lib reads with a warning"; \
	        failed=$$((failed + 1)); }; \
	done; \
	$(MAKE) --no-print-directory correlation-faults || failed=$$((failed + 1)); \
	test $$failed -eq 0
	touch $@

# The correlation harness must fail on the writer's own models, which release 1.7 delivered, at every corner, and at
# ss on a model without the setup arc of s_axis_tdata[0] and with the reference pin's arrivals left out
.PHONY: correlation-faults
correlation-faults: $(HANDOFF_DIR)/srg_ss_100C_1v60.lib scripts/drop_timing_arc.tcl
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
	    if $(MAKE) --no-print-directory $(HANDOFF_WORK)/writer_correlation_$$corner.txt CORRELATION_TAG=writer \
	        CORRELATION_MODEL=$(HANDOFF_WORK)/writer_%.lib > /dev/null 2>&1; \
	    then echo "FAIL the harness passes the writer's model at $$corner"; failed=$$((failed + 1)); \
	    else echo "pass the harness fails the writer's model at $$corner:" \
	        "$$(grep -c '^MISS' $(HANDOFF_WORK)/writer_correlation_$$corner.txt.log) misses"; fi; \
	done; \
	tclsh scripts/drop_timing_arc.tcl $(HANDOFF_DIR)/srg_ss_100C_1v60.lib 's_axis_tdata[0]' setup_rising \
	    $(HANDOFF_WORK)/dropped_ss_100C_1v60.lib > /dev/null || failed=$$((failed + 1)); \
	if ! $(MAKE) --no-print-directory $(HANDOFF_WORK)/dropped_correlation_ss_100C_1v60.txt CORRELATION_TAG=dropped \
	        CORRELATION_MODEL=$(HANDOFF_WORK)/dropped_%.lib > /dev/null 2>&1 \
	    && grep -q 's_axis_tdata\[0\] setup_.* is timed flat only' $(HANDOFF_WORK)/dropped_correlation_ss_100C_1v60.txt.log; \
	then echo "pass the harness fails a model without the setup arc of s_axis_tdata[0]"; \
	else echo "FAIL the harness passes a model without the setup arc of s_axis_tdata[0]"; failed=$$((failed + 1)); fi; \
	if ! $(MAKE) --no-print-directory $(HANDOFF_WORK)/unreferenced_correlation_ss_100C_1v60.txt \
	        CORRELATION_TAG=unreferenced CORRELATION_REFERENCE=none > /dev/null 2>&1 \
	    && grep -q '^MISS' $(HANDOFF_WORK)/unreferenced_correlation_ss_100C_1v60.txt.log; \
	then echo "pass the harness fails without the reference pin's arrivals:" \
	    "$$(grep -c '^MISS' $(HANDOFF_WORK)/unreferenced_correlation_ss_100C_1v60.txt.log) misses"; \
	else echo "FAIL the harness passes without the reference pin's arrivals"; failed=$$((failed + 1)); fi; \
	test $$failed -eq 0

equivalence: $(EQ_DIR)/pass

# Floorplan targets of a layout other than revision A's, for the placed-design check (scripts/check_floorplan.tcl)
CHECK_UTILIZATION :=
CHECK_WEST_PIN_TOP :=
CHECK_STREAMS_BETWEEN_COLUMNS :=
CHECK_FLOP_DENSITY_MAX :=
CHECK_LEVEL5_COLUMN :=
export CHECK_UTILIZATION CHECK_WEST_PIN_TOP CHECK_STREAMS_BETWEEN_COLUMNS CHECK_FLOP_DENSITY_MAX CHECK_LEVEL5_COLUMN

early: $(PLACE_DIR)/srg.def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/srg.def --out $(BUILD)/signoff/early

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# INJECT writes swept across the release of a core reset, at the nominal clocks, with a slow pclk and with a slow clk:
# each refused inside the window of the interface description's section Core reset alone, and each accepted one armed
INJECT_WINDOW := $(BUILD)/inject_window
INJECT_WINDOW_CLOCKS := nominal: slow_pclk:+pclk_ns=100 slow_clk:+clk_ns=40,+pclk_ns=20,+phase_ns=3
.PHONY: inject-window
inject-window:
	rm -rf $(INJECT_WINDOW)
	mkdir -p $(INJECT_WINDOW)
	for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do \
	    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $(KIT)/sky130_sram_macros/verilog/$$macro.v \
	        > $(INJECT_WINDOW)/$$macro.v || exit 1; \
	done
	failed=0; for run in $(INJECT_WINDOW_CLOCKS); do \
	    name=$${run%%:*}; plusargs=$$(echo $${run#*:} | tr ',' ' '); log=$(abspath $(INJECT_WINDOW))/$$name.log; \
	    $(call simulate_bench,.,$(INJECT_WINDOW)/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	        $(INJECT_WINDOW)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(RTL_FILES) tb/srg_inject_window_tb.sv, \
	        srg_inject_window_tb,$$plusargs,$$log); status=$$?; \
	    grep -h "^run \|writes refused\|^ERROR" $$log; \
	    if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log; then echo "$$name: pass"; \
	    else echo "$$name: FAIL, log in $$log"; failed=1; fi; \
	done; test $$failed -eq 0

# Revision B's limits against revision A's locked ones
limits:
	python3 tests/check_revb_limits.py

fourstate: $(BUILD)/fourstate/pass

.PHONY: scan
scan: $(SCAN_DIR)/pass

# Landing checks; each step is tried and the last line counts them. The grade's steps run its bench at 10.0 ns and
# check its own netlist and placement. Revision C's run its model, its bench on the patched copies and the early
# sign-off of the patched RTL's netlist, and M1's its model, its bench and its reference synthesis with the module
# comparison.
CI_STEPS := bench inject-window limits fourstate place placed-checks scan equivalence early \
    grade-bench grade-place grade-placed-checks grade-scan grade-equivalence grade-early \
    revc-model revc-bench revc-early compact-place compact-placed-checks compact-spares compact-scan compact-early \
    m1-model m1-bench m1-compare
# The five flop levels derivative's and the low-power stepping's steps run beside the others at 4 threads each,
# after the sources that they share, so that CI stays near its 20 minutes; their logs follow the others'.
CI_FL5_STEPS := fl5-model fl5-bench fl5-place fl5-placed-checks fl5-paths fl5-spares fl5-scan fl5-early
CI_LP_STEPS := lp-model lp-bench lp-gating lp-place lp-placed-checks lp-scan lp-early
ci:
	@mkdir -p $(BUILD); shared=0; $(MAKE) --no-print-directory fl5-sources lp-sources || shared=1; \
	$(MAKE) --no-print-directory ci-steps CI_RUN="$(CI_FL5_STEPS)" CI_COUNT=$(BUILD)/ci_fl5.count THREADS=4 \
	    > $(BUILD)/ci_fl5.log 2>&1 & derivative=$$!; \
	$(MAKE) --no-print-directory ci-steps CI_RUN="$(CI_LP_STEPS)" CI_COUNT=$(BUILD)/ci_lp.count THREADS=4 \
	    > $(BUILD)/ci_lp.log 2>&1 & stepping=$$!; \
	$(MAKE) --no-print-directory ci-steps CI_RUN="$(CI_STEPS)" CI_COUNT=$(BUILD)/ci_main.count; \
	wait $$derivative; wait $$stepping; \
	echo "ci: the five flop levels derivative's steps"; cat $(BUILD)/ci_fl5.log; \
	echo "ci: the low-power stepping's steps"; cat $(BUILD)/ci_lp.log; \
	passed=0; failed=$$shared; \
	for count in $(BUILD)/ci_main.count $(BUILD)/ci_fl5.count $(BUILD)/ci_lp.count; do \
	    if [ -s $$count ]; then read step_passed step_failed < $$count; \
	    else step_passed=0; step_failed=1; echo "ci: no count in $$count"; fi; \
	    passed=$$((passed + step_passed)); failed=$$((failed + step_failed)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci-steps
ci-steps:
	@rm -f $(CI_COUNT); passed=0; failed=0; \
	for step in $(CI_RUN); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed $$failed" > $(CI_COUNT); \
	echo "$$passed passed, $$failed failed of: $(CI_RUN)"

# Whole sign-off runs hold the release bars, so nothing may be pending; SIGNOFF_BARS= runs them without. A level
# with rows in signoff/pending can't pass those bars, so it runs without them and its verdict is SIGNOFF OPEN, with
# each open item printed; it is not signed off, and the README says so.
SIGNOFF_BARS := --release
release_bars = $(if $(shell grep -s '^$(1):' signoff/pending),,$(SIGNOFF_BARS))

# Sign-off of the final layout and the project's own checks, then of revision B, the 100 MHz grade, revision C, the
# low-power stepping with revision C's power by group; beside them, at the same time, of the compact derivative,
# its metal revision M1 and the five flop levels derivative, whose log follows. The sources that both share and
# revision A's pin order are made first. Every step runs, and any failure fails the target.
signoff: final
	status=0; \
	$(MAKE) --no-print-directory revc-sources m1-sources fl5-sources lp-sources $(HANDOFF_DIR)/srg_pins.txt || status=1; \
	$(MAKE) --no-print-directory signoff-derivatives > $(BUILD)/signoff_derivatives.log 2>&1 & derivatives=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(call release_bars,srg) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory scan || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory revb-signoff || status=1; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	$(MAKE) --no-print-directory revc-signoff || status=1; \
	$(MAKE) --no-print-directory lp-breakdown || status=1; \
	$(MAKE) --no-print-directory lp-signoff || status=1; \
	wait $$derivatives || status=1; \
	echo "signoff: the compact derivative, M1 and the five flop levels derivative"; \
	cat $(BUILD)/signoff_derivatives.log; \
	exit $$status

.PHONY: signoff-derivatives
signoff-derivatives:
	status=0; \
	$(MAKE) --no-print-directory compact-signoff || status=1; \
	$(MAKE) --no-print-directory m1-signoff || status=1; \
	$(MAKE) --no-print-directory fl5-signoff || status=1; \
	exit $$status

# Revision B: the ECO on revision A's routed database, the DEF and GDS of its result and the note that counts its
# changes
revb: $(REVB_DIR)/srg.def $(REVB_DIR)/srg.gds $(REVB_DIR)/eco_note.txt

$(REVB_DIR)/srg.def: $(REVB_RESULTS)/6_final.gds
	mkdir -p $(REVB_DIR)
	cp $(REVB_RESULTS)/6_final.def $@

$(REVB_DIR)/srg.gds: $(REVB_RESULTS)/6_final.gds flow/pin_shapes.py
	mkdir -p $(REVB_DIR)
	klayout -b -rd input=$< -rd output=$@ -r flow/pin_shapes.py

$(REVB_DIR)/eco_note.txt: $(REVB_RESULTS)/eco_note.txt
	mkdir -p $(REVB_DIR)
	cp $< $@

# The project's own checks of the revision B layout, with its hold uncertainty
revb-checks: revb
	$(MAKE) --no-print-directory checks CHECK_LAYOUT=$(REVB_DIR) CHECK_DIR=$(REVB_DIR)/checks HOLD_UNCERTAINTY=0.06

# Hand-off views of revision B, with its constraints and the ECO's note
revb-handoff: revb
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/srg_pins.txt
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(REVB_DIR) HANDOFF_DIR=$(BUILD)/handoff/srg_revb \
	    HANDOFF_WORK=$(BUILD)/handoff/work_revb HANDOFF_EXTRA="srg_revb.sdc eco_note.txt" \
	    MODEL_EXTRA=eco/srg_revb.sdc PIN_ORDER_REFERENCE=$(HANDOFF_DIR)/srg_pins.txt

# Sign-off of revision B, its own checks and its hand-off; every step runs, and any failure fails the target
revb-signoff: revb
	status=0; \
	$(MAKE) --no-print-directory limits || status=1; \
	python3 scripts/check_eco_share.py $(REVB_DIR)/eco_note.txt 3 2 || status=1; \
	signoff run $(REVB_SIGNOFF_CONFIG) -D build=$(BUILD) $(call release_bars,srg_revb) || status=1; \
	$(MAKE) --no-print-directory revb-checks || status=1; \
	$(MAKE) --no-print-directory revb-handoff || status=1; \
	exit $$status

# Revision C: copies of the frozen RTL, model, testbench and tests with every revision C patch of eco/ applied, the
# patched model's self-check, and synthesis of the patched RTL by revision A's rule in a folder of its own, with the
# run index counter built as a module of its own. A patch that fails to apply fails the target.
REVC_SRC := $(BUILD)/revc/src
REVC_PATCHES := $(sort $(wildcard eco/srg_revc_*.patch))
REVC_INPUTS := $(sort $(shell find rtl model tb tests -type f ! -path '*/__pycache__/*'))
REVC_RTL_FILES := $(addprefix $(REVC_SRC)/,$(RTL_FILES))

.PHONY: revc-sources revc-model revc-synth
revc-sources: $(REVC_SRC)/patched

$(REVC_SRC)/patched: $(REVC_INPUTS) $(REVC_PATCHES)
	rm -rf $(REVC_SRC)
	mkdir -p $(REVC_SRC)
	cp --parents $(REVC_INPUTS) $(REVC_SRC)/
	for patch in $(REVC_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(REVC_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

revc-model: $(REVC_SRC)/patched
	python3 $(REVC_SRC)/tests/test_model.py

revc-synth: $(REVC_SYNTH_DIR)/srg.v

# The make below sets SYNTH_DIR to this folder, where the synthesis rule itself makes the netlist, so this rule is
# left out there.
ifneq ($(SYNTH_DIR),$(REVC_SYNTH_DIR))
$(REVC_SYNTH_DIR)/srg.v: $(REVC_SRC)/patched $(REVC_SYNTH_SCRIPT)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(REVC_SYNTH_DIR) RTL_FILES="$(REVC_RTL_FILES)" \
	    SYNTH_SCRIPT=$(REVC_SYNTH_SCRIPT)
endif

# Revision C: the ECO on revision B's routed database, the DEF, GDS and netlist of its result, and the note that
# counts its changes
.PHONY: revc revc-checks revc-scan revc-equivalence revc-handoff revc-bench revc-early revc-signoff
revc: $(REVC_DIR)/srg.def $(REVC_DIR)/srg.gds $(REVC_DIR)/srg.v $(REVC_DIR)/eco_note.txt

$(REVC_DIR)/srg.def: $(REVC_RESULTS)/6_final.gds
	mkdir -p $(REVC_DIR)
	cp $(REVC_RESULTS)/6_final.def $@

$(REVC_DIR)/srg.gds: $(REVC_RESULTS)/6_final.gds flow/pin_shapes.py
	mkdir -p $(REVC_DIR)
	klayout -b -rd input=$< -rd output=$@ -r flow/pin_shapes.py

$(REVC_DIR)/srg.v $(REVC_DIR)/eco_note.txt: $(REVC_DIR)/%: $(REVC_RESULTS)/6_final.def
	mkdir -p $(REVC_DIR)
	cp $(REVC_RESULTS)/$(if $(filter srg.v,$*),6_final.v,$*) $@

$(REVC_DIR)/srg_%.spef: $(REVC_DIR)/srg.def scripts/extract.tcl
	$(EXTRACT)

# The project's own checks of the revision C layout, with revision B's hold uncertainty, and the scan shift through
# its chains, whose lengths the ECO log gives
revc-checks: revc
	$(MAKE) --no-print-directory checks CHECK_LAYOUT=$(REVC_DIR) CHECK_DIR=$(REVC_DIR)/checks HOLD_UNCERTAINTY=0.06

# Slack of revision C's new paths at ss and ff, in both modes (scripts/report_run_index_paths.tcl)
.PHONY: revc-paths
revc-paths: revc $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(REVC_DIR)/srg_$(corner).spef)
	@mkdir -p $(REVC_DIR)/checks; for mode in func shift; do \
	    LEFS="$(LAYOUT_LEFS)" FINAL_DEF=$(REVC_DIR)/srg.def FINAL_SPEF_DIR=$(REVC_DIR) CHECK_MODE=$$mode \
	        openroad -no_splash -threads $(THREADS) -exit scripts/report_run_index_paths.tcl \
	        > $(REVC_DIR)/checks/run_index_$$mode.log 2>&1 || { grep FAIL $(REVC_DIR)/checks/run_index_$$mode.log; exit 1; }; \
	    grep "^FIGURE" $(REVC_DIR)/checks/run_index_$$mode.log; \
	done

# XOR gates of the heap's parity cones in the patched RTL's netlist without a twin in revision C's layout
# (scripts/compare_parity_cones.py), the measure of runs/revc_equivalence.rst
.PHONY: revc-cones
revc-cones: $(REVC_DIR)/srg.v $(REVC_SYNTH_DIR)/srg.v
	python3 scripts/compare_parity_cones.py $(SLOW_LIB) $(REVC_DIR)/srg.v $(REVC_SYNTH_DIR)/srg.v

# Picture of the ECO's corner of revision C's layout, with the new cells and the nets routed again
.PHONY: revc-image
revc-image: $(REVC_DIR)/srg.def $(REVC_DIR)/eco_note.txt flow/eco_image.tcl
	DEF=$(REVC_DIR)/srg.def LEFS="$(LAYOUT_LEFS)" ECO_NOTE=$(REVC_DIR)/eco_note.txt IMAGE=$(REVC_DIR)/srg_eco.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/eco_image.tcl

revc-scan: revc
	$(MAKE) --no-print-directory scan SCAN_LAYOUT=$(REVC_DIR)/srg.def SCAN_NETLIST=$(REVC_DIR)/srg.v \
	    SCAN_STITCH_LOG=$(REVC_LOGS)/eco.log SCAN_DIR=$(REVC_DIR)/scan

# Equivalence of the revision C netlist with the patched RTL, by the same job as the placed netlist's
revc-equivalence: revc
	$(MAKE) --no-print-directory equivalence EQ_DIR=$(REVC_DIR)/equivalence EQ_LAYOUT=$(REVC_DIR)/srg.def \
	    EQ_NETLIST=$(REVC_DIR)/srg.v EQ_STAGES=$(REVC_SYNTH_DIR)/stages EQ_RTL_FILES="$(REVC_RTL_FILES)"

# Hand-off views of revision C, with revision B's limits and the ECO's note
revc-handoff: revc
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/srg_pins.txt
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(REVC_DIR) HANDOFF_DIR=$(BUILD)/handoff/srg_revc \
	    HANDOFF_WORK=$(BUILD)/handoff/work_revc HANDOFF_EXTRA="srg_revb.sdc eco_note.txt" ECO_NOTE_SOURCE=$(REVC_DIR) \
	    MODEL_EXTRA=eco/srg_revb.sdc PIN_ORDER_REFERENCE=$(HANDOFF_DIR)/srg_pins.txt RUN_INDEX=1

# Bench, coverage and mutants on the patched copies, and the early sign-off of the patched RTL's netlist
revc-bench: revc-sources
	signoff run $(REVC_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/revc_bench

revc-early: revc-synth
	signoff run $(REVC_SIGNOFF_CONFIG) -D build=$(BUILD) --early $(REVC_SYNTH_DIR)/srg.v --out $(BUILD)/signoff/revc_early

# Sign-off of revision C, its own checks, scan shift, equivalence and hand-off; every step runs, and any failure fails
# the target
revc-signoff: revc-sources revc
	status=0; \
	$(MAKE) --no-print-directory limits || status=1; \
	python3 scripts/check_eco_share.py $(REVC_DIR)/eco_note.txt 1 0.5 || status=1; \
	signoff run $(REVC_SIGNOFF_CONFIG) -D build=$(BUILD) $(call release_bars,srg_revc) || status=1; \
	$(MAKE) --no-print-directory revc-checks || status=1; \
	$(MAKE) --no-print-directory revc-paths || status=1; \
	$(MAKE) --no-print-directory revc-scan || status=1; \
	$(MAKE) --no-print-directory revc-equivalence || status=1; \
	$(MAKE) --no-print-directory revc-handoff || status=1; \
	exit $$status

# Revision C's power by group from its sign-off run (scripts/report_power_groups.py), the measurement that the
# stepping's gates were chosen from
.PHONY: lp-breakdown
lp-breakdown:
	python3 scripts/report_power_groups.py $(BUILD)/signoff/srg_revc

# 100 MHz grade: the frozen RTL synthesized and laid out anew for a 10.0 ns core clock, in a build folder of its
# own, with its constraints, synthesis margin, flow settings, read race ECO stage, sign-off configuration and hold
# uncertainty.
# 'make grade-TARGET' runs any target above for the grade, such as grade-final, grade-checks or grade-handoff.
GRADE_BUILD := $(BUILD)/srg_100m
GRADE_SIGNOFF_CONFIG := signoff/srg_100m.toml
GRADE_SETTINGS := BUILD=$(GRADE_BUILD) FLOW_CONFIG=flow/srg_100m.mk FLOW_SDC=constraints/srg_100m_flow.sdc \
    SYNTH_SDC=constraints/srg_100m_func.sdc SYNTH_CLK_UNCERTAINTY=1.4 FINAL_ECO=eco/srg_100m_race.tcl ECO_ROUNDS=1 \
    ECO_TITLE="Read race ECO of the 100 MHz grade on its routed database" SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) \
    SDC_PREFIX=srg_100m HOLD_UNCERTAINTY=0.06 HANDOFF_DIR=$(GRADE_BUILD)/handoff/srg_100m \
    HANDOFF_SDCS="srg_100m_func.sdc srg_100m_shift.sdc srg_common.sdc srg_shift.sdc srg_revb.sdc" \
    PIN_ORDER_REFERENCE=$(HANDOFF_DIR)/srg_pins.txt

grade-%:
	$(MAKE) --no-print-directory $* $(GRADE_SETTINGS)

# The grade's hand-off also compares its pin order with revision A's
.PHONY: grade-handoff
grade-handoff:
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/srg_pins.txt
	$(MAKE) --no-print-directory handoff $(GRADE_SETTINGS)

# Sign-off of the grade's final layout, then its own checks, equivalence, scan shift and hand-off; every step runs,
# and any failure fails the target
.PHONY: grade-signoff
grade-signoff:
	status=0; \
	$(MAKE) --no-print-directory grade-final || status=1; \
	signoff run $(GRADE_SIGNOFF_CONFIG) -D build=$(GRADE_BUILD) $(call release_bars,srg_100m) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	$(MAKE) --no-print-directory grade-equivalence || status=1; \
	$(MAKE) --no-print-directory grade-scan || status=1; \
	$(MAKE) --no-print-directory grade-handoff || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

# Compact derivative: revision C's function laid out anew in the next chip's slot, in a build folder of its own,
# from the patched RTL with its heap levels, streams, sequencer and APB block kept as modules, with revision B's
# limits and spare cell groups. 'make compact-TARGET' runs any target above for it, such as compact-place,
# compact-checks, compact-scan or compact-equivalence.
COMPACT_BUILD := $(BUILD)/compact
COMPACT_SIGNOFF_CONFIG := signoff/srg_compact.toml
COMPACT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(COMPACT_BUILD)/pnr/sram_views/*.lef)
COMPACT_SETTINGS := BUILD=$(COMPACT_BUILD) FLOW_CONFIG=flow/srg_compact.mk FLOW_SDC=constraints/srg_compact_flow.sdc \
    SDC_FILES="$(filter-out constraints/srg_100m_%,$(wildcard constraints/*.sdc)) eco/srg_revb.sdc" \
    RTL_FILES="$(REVC_RTL_FILES)" FOURSTATE_RTL=$(REVC_SRC)/rtl SYNTH_SCRIPT=$(COMPACT_SYNTH_SCRIPT) \
    FINAL_ECO=eco/srg_compact_closure.tcl ECO_ROUNDS=1 \
    SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) \
    HOLD_UNCERTAINTY=0.06 HANDOFF_DIR=$(COMPACT_BUILD)/handoff/srg_compact \
    HANDOFF_SDCS="srg_func.sdc srg_shift.sdc srg_common.sdc srg_revb.sdc" HANDOFF_EXTRA="srg_revb.sdc srg_spares.txt" \
    MODEL_EXTRA=eco/srg_revb.sdc PIN_ORDER_REFERENCE=$(HANDOFF_DIR)/srg_pins.txt RUN_INDEX=1 \
    CHECK_UTILIZATION=56.4 CHECK_WEST_PIN_TOP=880 CHECK_STREAMS_BETWEEN_COLUMNS=1 CHECK_FLOP_DENSITY_MAX=75

.PHONY: compact compact-pin-places
compact: compact-final

compact-%: revc-sources
	$(MAKE) --no-print-directory $* $(COMPACT_SETTINGS)

# The spare cell groups (scripts/check_spares.tcl) of the placed layout, with the spare flip-flops on clk, and of the
# final layout, each on its nearest clk leaf buffer
.PHONY: compact-spares compact-spares-final
compact-spares: compact-place
	@mkdir -p $(COMPACT_BUILD)/checks
	LEFS="$(COMPACT_LEFS)" FINAL_DEF=$(COMPACT_BUILD)/place/srg.def SPARE_STAGE=placed openroad -no_splash -threads $(THREADS) \
	    -exit scripts/check_spares.tcl > $(COMPACT_BUILD)/checks/spares_placed.log 2>&1; status=$$?; \
	    grep -h "^FIGURE\|^FAIL" $(COMPACT_BUILD)/checks/spares_placed.log | head -20; exit $$status

compact-spares-final: compact-final
	@mkdir -p $(COMPACT_BUILD)/checks
	LEFS="$(COMPACT_LEFS)" FINAL_DEF=$(COMPACT_BUILD)/final/srg.def SPARE_STAGE=clock openroad -no_splash -threads $(THREADS) \
	    -exit scripts/check_spares.tcl > $(COMPACT_BUILD)/checks/spares_final.log 2>&1; status=$$?; \
	    grep -h "^FIGURE\|^FAIL" $(COMPACT_BUILD)/checks/spares_final.log | head -20; exit $$status

# List of the spare cells for the hand-off, from the final layout, and the committed copy that the hand-off notes
# point to (make compact-spare-list writes it)
$(HANDOFF_DIR)/srg_spares.txt: $(HANDOFF_LAYOUT)/srg.def scripts/write_spare_list.tcl scripts/final_layout.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	LEFS="$(LAYOUT_LEFS)" FINAL_DEF=$< SPARE_LIST=$@ openroad -no_splash -threads $(THREADS) -exit \
	    scripts/write_spare_list.tcl > $(HANDOFF_WORK)/spare_list.log 2>&1 \
	    || { rm -f $@; tail -5 $(HANDOFF_WORK)/spare_list.log; exit 1; }

COMPACT_SPARE_LIST := doc/srg_compact_spares.txt
.PHONY: compact-spare-list compact-handoff compact-image compact-signoff
compact-spare-list: compact-final
	$(MAKE) --no-print-directory $(COMPACT_BUILD)/handoff/srg_compact/srg_spares.txt $(COMPACT_SETTINGS)
	cp $(COMPACT_BUILD)/handoff/srg_compact/srg_spares.txt $(COMPACT_SPARE_LIST)

# Hand-off views of the derivative, with revision B's limits and the spare list, which must equal the committed one;
# its pin order is checked against revision A's
compact-handoff: compact-final
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/srg_pins.txt
	$(MAKE) --no-print-directory handoff $(COMPACT_SETTINGS)
	cmp $(COMPACT_BUILD)/handoff/srg_compact/srg_spares.txt $(COMPACT_SPARE_LIST) \
	    || { echo "FAIL the spare list of the layout differs from $(COMPACT_SPARE_LIST)"; exit 1; }

# Picture of the derivative's final layout, reduced to 900 pixels for the README
compact-image: compact-final flow/images.tcl
	DEF=$(COMPACT_BUILD)/final/srg.def LEFS="$(COMPACT_LEFS)" LAYOUT_IMAGE=$(COMPACT_BUILD)/final/srg_layout.png \
	    CLOCK_IMAGE=$(COMPACT_BUILD)/final/srg_clock.png QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) \
	    -exit flow/images.tcl
	convert $(COMPACT_BUILD)/final/srg_layout.png -resize 900x doc/images/layout_compact.png

# Sign-off of the derivative, its own checks, spare groups, scan shift, equivalence and hand-off; every step runs, and
# any failure fails the target
compact-signoff: compact-final
	status=0; \
	$(MAKE) --no-print-directory limits || status=1; \
	signoff run $(COMPACT_SIGNOFF_CONFIG) -D build=$(COMPACT_BUILD) $(call release_bars,srg_compact) || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	$(MAKE) --no-print-directory compact-spares-final || status=1; \
	$(MAKE) --no-print-directory compact-scan || status=1; \
	$(MAKE) --no-print-directory compact-fourstate || status=1; \
	$(MAKE) --no-print-directory compact-equivalence || status=1; \
	$(MAKE) --no-print-directory compact-handoff || status=1; \
	exit $$status

# Revision A's pin places moved into the slot in revision A's order (scripts/write_compact_pin_places.py)
compact-pin-places:
	python3 scripts/write_compact_pin_places.py flow/srg_100m_pins.tcl flow/srg_compact_pins.tcl

# Metal revision M1 of the compact derivative: copies of revision C's patched sources with every M1 patch of eco/
# applied, the patched model's self-check, and the reference netlist, built by the derivative's synthesis with
# kept modules against the committed border times. A patch that fails to apply fails the target.
M1_BUILD := $(BUILD)/compact_m1
M1_SRC := $(M1_BUILD)/src
M1_PATCHES := $(sort $(wildcard eco/srg_m1_*.patch))
M1_RTL_FILES := $(addprefix $(M1_SRC)/,$(RTL_FILES))
M1_SYNTH_DIR := $(M1_BUILD)/synth
M1_SIGNOFF_CONFIG := signoff/srg_compact_m1.toml

.PHONY: m1-sources m1-model m1-synth m1-compare m1-bench
m1-sources: $(M1_SRC)/patched

$(M1_SRC)/patched: $(REVC_SRC)/patched $(M1_PATCHES)
	rm -rf $(M1_SRC)
	mkdir -p $(M1_SRC)
	cd $(REVC_SRC) && cp --parents $(REVC_INPUTS) $(abspath $(M1_SRC))/
	for patch in $(M1_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(M1_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

m1-model: $(M1_SRC)/patched
	python3 $(M1_SRC)/tests/test_model.py

m1-synth: $(M1_SYNTH_DIR)/srg.v

# The egress gained the clr port, and synthesis keeps one set of border times for each module, so M1 reads a file
# of its own: the derivative's with new times for the egress and its counter alone, written by make m1-borders
# from a run that reads the derivative's file. m1-borders fails if any other module's times differ.
M1_BORDERS := tools/srg_compact_m1_borders.txt
ifneq ($(SYNTH_DIR),$(M1_SYNTH_DIR))
$(M1_SYNTH_DIR)/srg.v: $(M1_SRC)/patched $(COMPACT_SYNTH_SCRIPT) $(M1_BORDERS)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(M1_SYNTH_DIR) RTL_FILES="$(M1_RTL_FILES)" \
	    SYNTH_SCRIPT=$(COMPACT_SYNTH_SCRIPT) COMPACT_BORDERS=$(M1_BORDERS)
endif

.PHONY: m1-borders
m1-borders: $(M1_SRC)/patched
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(M1_BUILD)/borders RTL_FILES="$(M1_RTL_FILES)" \
	    SYNTH_SCRIPT=$(COMPACT_SYNTH_SCRIPT) COMPACT_REPORT_BORDERS=$(M1_BORDERS)
	python3 scripts/compare_borders.py $(COMPACT_BORDERS) $(M1_BORDERS) --edited srg_egress srg_run_index

# Module comparison of the reference netlist with the derivative's: only the top, the egress and the run index
# counter may differ (scripts/compare_modules.py)
m1-compare: $(M1_SYNTH_DIR)/srg.v
	$(MAKE) --no-print-directory compact-synth
	python3 scripts/compare_modules.py $(COMPACT_BUILD)/synth/srg_modules.v $(M1_SYNTH_DIR)/srg_modules.v \
	    --edited srg srg_egress srg_run_index

# Bench, coverage and mutants on the patched copies
m1-bench: m1-sources
	signoff run $(M1_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/m1_bench

# M1's layout: the ECO stage on the derivative's final database (eco/srg_compact_m1.tcl, rules in tools.mk), run
# with the derivative's settings, and copies of its DEF, GDS, netlist, note, list of spares taken and log in
# M1_DIR. SPARES_TAKEN names that list for the scan, chain and spare checks and the spare list; it is empty for
# every other layout.
M1_DIR :=
M1_SETTINGS = $(COMPACT_SETTINGS) M1_DIR=$(abspath $(M1_BUILD)) SPARES_TAKEN=$(abspath $(M1_BUILD))/spares_taken.txt \
    HANDOFF_DIR=$(abspath $(M1_BUILD))/handoff/srg_compact_m1 HANDOFF_WORK=$(abspath $(M1_BUILD))/handoff/work \
    HANDOFF_EXTRA="srg_revb.sdc srg_spares.txt eco_note.txt" ECO_NOTE_SOURCE=$(abspath $(M1_BUILD))
SPARES_TAKEN :=
export SPARES_TAKEN

.PHONY: m1 m1-layout m1-checks m1-paths m1-scan m1-chains m1-spares m1-fourstate m1-equivalence m1-spare-list \
    m1-handoff m1-masks m1-note m1-image m1-signoff
m1: revc-sources
	$(MAKE) --no-print-directory m1-layout $(M1_SETTINGS)

ifneq ($(M1_DIR),)
m1-layout: $(M1_DIR)/srg.def $(M1_DIR)/srg.gds $(M1_DIR)/srg.v $(M1_DIR)/eco_note.txt $(M1_DIR)/spares_taken.txt

$(M1_DIR)/srg.def: $(M1_RESULTS)/6_final.gds
	mkdir -p $(M1_DIR)
	cp $(M1_RESULTS)/6_final.def $@
	cp $(M1_LOGS)/eco.log $(M1_DIR)/eco.log

$(M1_DIR)/srg.gds: $(M1_RESULTS)/6_final.gds flow/pin_shapes.py
	mkdir -p $(M1_DIR)
	klayout -b -rd input=$< -rd output=$@ -r flow/pin_shapes.py

$(M1_DIR)/srg.v $(M1_DIR)/eco_note.txt $(M1_DIR)/spares_taken.txt: $(M1_DIR)/%: $(M1_RESULTS)/6_final.def
	mkdir -p $(M1_DIR)
	cp $(M1_RESULTS)/$(if $(filter srg.v,$*),6_final.v,$*) $@

$(M1_DIR)/srg_%.spef: $(M1_DIR)/srg.def scripts/extract.tcl
	$(EXTRACT)
endif

# The project's own checks of M1's layout at the derivative's bars
m1-checks: m1
	$(MAKE) --no-print-directory checks $(M1_SETTINGS) CHECK_LAYOUT=$(abspath $(M1_BUILD)) \
	    CHECK_DIR=$(abspath $(M1_BUILD))/checks

# Slack of M1's new paths at ss against the plan's budgets, and hold of the scan hops at ff
# (scripts/report_stream_end_paths.tcl)
m1-paths: m1
	$(MAKE) --no-print-directory $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(abspath $(M1_BUILD))/srg_$(corner).spef) \
	    $(M1_SETTINGS)
	@mkdir -p $(M1_BUILD)/checks; for mode in func shift; do \
	    LEFS="$(COMPACT_LEFS)" FINAL_DEF=$(M1_BUILD)/srg.def FINAL_SPEF_DIR=$(M1_BUILD) CHECK_MODE=$$mode \
	        SPARES_TAKEN=$(M1_BUILD)/spares_taken.txt openroad -no_splash -threads $(THREADS) -exit \
	        scripts/report_stream_end_paths.tcl > $(M1_BUILD)/checks/stream_end_$$mode.log 2>&1 \
	        || { grep FAIL $(M1_BUILD)/checks/stream_end_$$mode.log; exit 1; }; \
	    grep "^FIGURE" $(M1_BUILD)/checks/stream_end_$$mode.log; \
	done

# Scan shift through every chain at its length after the change, with the taken spare flip-flops as scan flops
m1-scan: m1
	$(MAKE) --no-print-directory scan $(M1_SETTINGS) SCAN_LAYOUT=$(abspath $(M1_BUILD))/srg.def \
	    SCAN_NETLIST=$(abspath $(M1_BUILD))/srg.v SCAN_STITCH_LOG=$(abspath $(M1_BUILD))/eco.log \
	    SCAN_DIR=$(abspath $(M1_BUILD))/scan

# Chain check of M1's layout (scripts/check_floorplan.tcl on its chains alone)
m1-chains: m1
	@mkdir -p $(M1_BUILD)/checks
	CHECK_CHAINS_ONLY=1 LEFS="$(COMPACT_LEFS)" FINAL_DEF=$(M1_BUILD)/srg.def SPARES_TAKEN=$(M1_BUILD)/spares_taken.txt \
	    openroad -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl > $(M1_BUILD)/checks/chains.log 2>&1 \
	    || { grep -v "^ok" $(M1_BUILD)/checks/chains.log | tail -20; exit 1; }
	grep "check_floorplan:" $(M1_BUILD)/checks/chains.log

# Spare groups of M1's layout: taken spares as ordinary cells, the others as in the derivative
m1-spares: m1
	@mkdir -p $(M1_BUILD)/checks
	LEFS="$(COMPACT_LEFS)" FINAL_DEF=$(M1_BUILD)/srg.def SPARE_STAGE=clock SPARES_TAKEN=$(M1_BUILD)/spares_taken.txt \
	    openroad -no_splash -threads $(THREADS) -exit scripts/check_spares.tcl > $(M1_BUILD)/checks/spares.log 2>&1; \
	    status=$$?; grep -h "^FIGURE\|^FAIL" $(M1_BUILD)/checks/spares.log | head -20; exit $$status

# Four-state simulation of the twice-patched RTL
m1-fourstate: m1-sources
	$(MAKE) --no-print-directory fourstate BUILD=$(M1_BUILD) FOURSTATE_RTL=$(M1_SRC)/rtl RTL_FILES="$(M1_RTL_FILES)"

# Equivalence of M1's final netlist with the twice-patched RTL, by the same job as the placed netlist's
m1-equivalence: m1 $(M1_SYNTH_DIR)/srg.v
	$(MAKE) --no-print-directory equivalence EQ_DIR=$(M1_BUILD)/equivalence EQ_LAYOUT=$(M1_BUILD)/srg.def \
	    EQ_NETLIST=$(M1_BUILD)/srg.v EQ_STAGES=$(M1_SYNTH_DIR)/stages EQ_RTL_FILES="$(M1_RTL_FILES)"

# Masks that M1 changes: a layer-by-layer XOR of the derivative's GDS and M1's (scripts/compare_masks.py), which
# fails if any base layer up to li1, met5 or via4 differs, and the ECO note (scripts/write_m1_note.py) with the
# spares taken, the chains changed, the spares left and those masks. make m1-note-doc writes the committed copy
# that the hand-off compares with.
M1_NOTE := doc/srg_compact_m1_eco_note.txt
M1_SPARE_LIST := doc/srg_compact_m1_spares.txt
m1-masks: $(M1_BUILD)/note/masks.txt

$(M1_BUILD)/note/masks.txt: $(M1_BUILD)/srg.gds $(COMPACT_BUILD)/final/srg.gds scripts/compare_masks.py
	mkdir -p $(@D)
	klayout -b -r scripts/compare_masks.py -rd before=$(COMPACT_BUILD)/final/srg.gds -rd after=$(M1_BUILD)/srg.gds \
	    -rd report=$@.tmp || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

m1-note: $(M1_BUILD)/note/eco_note.txt

$(M1_BUILD)/note/eco_note.txt: $(M1_BUILD)/eco_note.txt $(M1_BUILD)/note/masks.txt $(COMPACT_SPARE_LIST) \
    scripts/write_m1_note.py
	python3 scripts/write_m1_note.py $(M1_BUILD)/eco_note.txt $(M1_BUILD)/note/masks.txt $(COMPACT_SPARE_LIST) $@

.PHONY: m1-note-doc
m1-note-doc: m1-note m1-spare-list
	cp $(M1_BUILD)/note/eco_note.txt $(M1_NOTE)

# The hand-off's spare list after M1, without the spares taken
m1-spare-list: m1
	$(MAKE) --no-print-directory $(abspath $(M1_BUILD))/handoff/srg_compact_m1/srg_spares.txt $(M1_SETTINGS) \
	    HANDOFF_LAYOUT=$(abspath $(M1_BUILD))
	cp $(M1_BUILD)/handoff/srg_compact_m1/srg_spares.txt $(M1_SPARE_LIST)

# Hand-off views of M1, with revision B's limits, the ECO note and the spare list, which must equal the committed
# ones; its pin order is checked against revision A's
m1-handoff: m1 m1-note
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/srg_pins.txt
	$(MAKE) --no-print-directory handoff $(M1_SETTINGS) HANDOFF_LAYOUT=$(abspath $(M1_BUILD)) \
	    ECO_NOTE_SOURCE=$(abspath $(M1_BUILD))/note
	cmp $(M1_BUILD)/handoff/srg_compact_m1/srg_spares.txt $(M1_SPARE_LIST) \
	    || { echo "FAIL the spare list of M1's layout differs from $(M1_SPARE_LIST)"; exit 1; }
	cmp $(M1_BUILD)/note/eco_note.txt $(M1_NOTE) \
	    || { echo "FAIL the ECO note of M1's layout differs from $(M1_NOTE)"; exit 1; }

# Picture of the ECO's area: the spares taken and the nets routed again
m1-image: m1 flow/m1_eco_image.tcl
	DEF=$(M1_BUILD)/srg.def LEFS="$(COMPACT_LEFS)" ECO_NOTE=$(M1_BUILD)/eco_note.txt IMAGE=$(M1_BUILD)/m1_eco.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/m1_eco_image.tcl
	convert $(M1_BUILD)/m1_eco.png -resize 900x doc/images/m1_eco.png

# Sign-off of M1, its own checks, new paths, scan shift, chains, spare groups, four-state, equivalence, module
# comparison, masks and hand-off; every step runs, and any failure fails the target. Sign-off reads the reference
# netlist, so it is built first.
m1-signoff: m1-sources m1 $(M1_SYNTH_DIR)/srg.v
	status=0; \
	$(MAKE) --no-print-directory limits || status=1; \
	signoff run $(M1_SIGNOFF_CONFIG) -D build=$(COMPACT_BUILD) $(call release_bars,srg_compact_m1) || status=1; \
	$(MAKE) --no-print-directory m1-checks || status=1; \
	$(MAKE) --no-print-directory m1-paths || status=1; \
	$(MAKE) --no-print-directory m1-scan || status=1; \
	$(MAKE) --no-print-directory m1-chains || status=1; \
	$(MAKE) --no-print-directory m1-spares || status=1; \
	$(MAKE) --no-print-directory m1-fourstate || status=1; \
	$(MAKE) --no-print-directory m1-equivalence || status=1; \
	$(MAKE) --no-print-directory m1-compare || status=1; \
	$(MAKE) --no-print-directory m1-handoff || status=1; \
	exit $$status

# Five flop levels derivative: copies of M1's patched sources with every derivative patch of eco/ applied
# (FLOP_LEVELS 5 and its bench), laid out anew in its own outline from a build folder of its own. A patch that fails
# to apply fails the target.
FL5_BUILD := $(BUILD)/fl5
FL5_SRC := $(FL5_BUILD)/src
FL5_PATCHES := $(sort $(wildcard eco/srg_fl5_*.patch))
FL5_RTL_FILES := $(addprefix $(FL5_SRC)/,$(RTL_FILES))
FL5_SIGNOFF_CONFIG := signoff/srg_fl5.toml

.PHONY: fl5-sources fl5-model fl5-bench
fl5-sources: $(FL5_SRC)/patched

$(FL5_SRC)/patched: $(M1_SRC)/patched $(FL5_PATCHES)
	rm -rf $(FL5_SRC)
	mkdir -p $(FL5_SRC)
	cd $(M1_SRC) && cp --parents $(REVC_INPUTS) $(abspath $(FL5_SRC))/
	for patch in $(FL5_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(FL5_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

fl5-model: $(FL5_SRC)/patched
	python3 $(FL5_SRC)/tests/test_model.py

# Bench, coverage and mutants on the patched copies
fl5-bench: fl5-sources
	signoff run $(FL5_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/fl5_bench

# The derivative's layout, checks and views: every target above in its own build folder with its settings, such as
# fl5-synth, fl5-place, fl5-placed-checks, fl5-final, fl5-checks, fl5-scan or fl5-equivalence
FL5_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(FL5_BUILD)/pnr/sram_views/*.lef)
FL5_SETTINGS := BUILD=$(FL5_BUILD) FLOW_CONFIG=flow/srg_fl5.mk FLOW_SDC=constraints/srg_compact_flow.sdc \
    SDC_FILES="$(filter-out constraints/srg_100m_%,$(wildcard constraints/*.sdc)) eco/srg_revb.sdc" \
    RTL_FILES="$(FL5_RTL_FILES)" FOURSTATE_RTL=$(FL5_SRC)/rtl SYNTH_SCRIPT=$(FL5_SYNTH_SCRIPT) \
    COMPACT_BORDERS=$(FL5_BORDERS) FINAL_ECO=eco/srg_compact_closure.tcl ECO_ROUNDS=1 SPARE_LEAF_MAX_SLEW=0.2 \
    SIGNOFF_CONFIG=$(FL5_SIGNOFF_CONFIG) \
    HOLD_UNCERTAINTY=0.06 HANDOFF_DIR=$(FL5_BUILD)/handoff/srg_fl5 \
    HANDOFF_SDCS="srg_func.sdc srg_shift.sdc srg_common.sdc srg_revb.sdc" HANDOFF_EXTRA="srg_revb.sdc srg_spares.txt" \
    MODEL_EXTRA=eco/srg_revb.sdc PIN_ORDER_REFERENCE=$(HANDOFF_DIR)/srg_pins.txt RUN_INDEX=1 \
    CHECK_UTILIZATION=45 CHECK_LEVEL5_COLUMN=1

.PHONY: fl5 fl5-outline fl5-pin-places
fl5: fl5-final

fl5-%: fl5-sources
	$(MAKE) --no-print-directory $* $(FL5_SETTINGS)

# Outline at 45% from the frozen RTL's netlist, with the layout's 115 spare groups of 140.13 um2 counted in
fl5-outline:
	$(MAKE) --no-print-directory fl5-flow-outline SPARE_AREA=16115

# Revision A's pin places moved into the derivative's outline, the streams anywhere in their halves
fl5-pin-places:
	python3 scripts/write_compact_pin_places.py flow/srg_100m_pins.tcl flow/srg_fl5_pins.tcl \
	    $(word 6,$(shell grep "DIE_AREA" flow/srg_fl5_outline.mk)) 10.12 \
	    $(word 6,$(shell grep "CORE_AREA" flow/srg_fl5_outline.mk))

# Paths into level 5's and level 6's macro address pins at placement, at ss with placement wire estimates, against
# the plan's budget rows (scripts/report_level5_paths.tcl)
.PHONY: fl5-paths fl5-spares fl5-spares-final fl5-spare-list fl5-handoff fl5-image fl5-signoff
fl5-paths: fl5-place
	$(MAKE) --no-print-directory fl5-level5-paths-log

.PHONY: fl5-level5-paths-log
fl5-level5-paths-log:
	PLACED=$(FL5_BUILD)/pnr/results/sky130hd/srg/base/3_place.odb \
	    LIBS="$(SLOW_LIB) $(wildcard $(FL5_BUILD)/pnr/sram_views/*.lib)" SDC="constraints/srg_func.sdc eco/srg_revb.sdc" \
	    $(PNR_EXE) -no_splash -exit scripts/report_level5_paths.tcl > $(FL5_BUILD)/place/level5_paths.log 2>&1; \
	    status=$$?; grep "^FIGURE\|^FAIL" $(FL5_BUILD)/place/level5_paths.log; exit $$status

# Routed nets across the west channels of the final layout (scripts/report_channel_crossings.py)
.PHONY: fl5-channels
fl5-channels: fl5-final
	python3 scripts/report_channel_crossings.py $(FL5_BUILD)/final/srg.def

# Spare groups of the placed and the final layout (scripts/check_spares.tcl), with the largest distance from a
# standard cell to the nearest group
fl5-spares: fl5-place
	@mkdir -p $(FL5_BUILD)/checks
	LEFS="$(FL5_LEFS)" FINAL_DEF=$(FL5_BUILD)/place/srg.def SPARE_STAGE=placed SPARE_LEAST_GROUPS=115 SPARE_REACH_MAX=250 \
	    openroad -no_splash -threads $(THREADS) -exit scripts/check_spares.tcl > $(FL5_BUILD)/checks/spares_placed.log 2>&1; \
	    status=$$?; grep -h "^FIGURE\|^FAIL" $(FL5_BUILD)/checks/spares_placed.log | head -20; exit $$status

fl5-spares-final: fl5-final
	@mkdir -p $(FL5_BUILD)/checks
	LEFS="$(FL5_LEFS)" FINAL_DEF=$(FL5_BUILD)/final/srg.def SPARE_STAGE=clock SPARE_LEAST_GROUPS=115 SPARE_REACH_MAX=250 \
	    openroad -no_splash -threads $(THREADS) -exit scripts/check_spares.tcl > $(FL5_BUILD)/checks/spares_final.log 2>&1; \
	    status=$$?; grep -h "^FIGURE\|^FAIL" $(FL5_BUILD)/checks/spares_final.log | head -20; exit $$status

# The hand-off's spare list, and the committed copy that the integration notes point to
FL5_SPARE_LIST := doc/srg_fl5_spares.txt
fl5-spare-list: fl5-final
	$(MAKE) --no-print-directory $(FL5_BUILD)/handoff/srg_fl5/srg_spares.txt $(FL5_SETTINGS)
	cp $(FL5_BUILD)/handoff/srg_fl5/srg_spares.txt $(FL5_SPARE_LIST)

# Hand-off views of the derivative, with revision B's limits and the spare list, which must equal the committed
# one; its pin order is checked against revision A's
fl5-handoff: fl5-final
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/srg_pins.txt
	$(MAKE) --no-print-directory handoff $(FL5_SETTINGS)
	cmp $(FL5_BUILD)/handoff/srg_fl5/srg_spares.txt $(FL5_SPARE_LIST) \
	    || { echo "FAIL the spare list of the layout differs from $(FL5_SPARE_LIST)"; exit 1; }

# Picture of the derivative's final layout, reduced to 900 pixels for the README
fl5-image: fl5-final flow/images.tcl
	DEF=$(FL5_BUILD)/final/srg.def LEFS="$(FL5_LEFS)" LAYOUT_IMAGE=$(FL5_BUILD)/final/srg_layout.png \
	    CLOCK_IMAGE=$(FL5_BUILD)/final/srg_clock.png QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) \
	    -exit flow/images.tcl
	convert $(FL5_BUILD)/final/srg_layout.png -resize 900x doc/images/layout_fl5.png

# Sign-off of the derivative, its own checks, placed paths, spare groups, scan shift, four-state, equivalence and
# hand-off; every step runs, and any failure fails the target
fl5-signoff: fl5-final
	status=0; \
	$(MAKE) --no-print-directory limits || status=1; \
	signoff run $(FL5_SIGNOFF_CONFIG) -D build=$(FL5_BUILD) $(call release_bars,srg_fl5) || status=1; \
	$(MAKE) --no-print-directory fl5-checks || status=1; \
	$(MAKE) --no-print-directory fl5-paths || status=1; \
	$(MAKE) --no-print-directory fl5-spares-final || status=1; \
	$(MAKE) --no-print-directory fl5-scan || status=1; \
	$(MAKE) --no-print-directory fl5-fourstate || status=1; \
	$(MAKE) --no-print-directory fl5-equivalence || status=1; \
	$(MAKE) --no-print-directory fl5-handoff || status=1; \
	exit $$status

# Low-power stepping: copies of revision C's patched sources with every stepping patch of eco/ applied (clock gates
# at the macro ports and the step phases), laid out anew in revision A's outline from a build folder of its own.
# A patch that fails to apply fails the target.
LP_BUILD := $(BUILD)/lp
LP_SRC := $(LP_BUILD)/src
LP_PATCHES := $(sort $(wildcard eco/srg_lp_*.patch))
LP_RTL_FILES := $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_SIGNOFF_CONFIG := signoff/srg_lp.toml

.PHONY: lp-sources lp-model lp-bench
lp-sources: $(LP_SRC)/patched

$(LP_SRC)/patched: $(REVC_SRC)/patched $(LP_PATCHES)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cd $(REVC_SRC) && cp --parents $(REVC_INPUTS) $(abspath $(LP_SRC))/
	for patch in $(LP_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(LP_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

lp-model: $(LP_SRC)/patched
	python3 $(LP_SRC)/tests/test_model.py

# Revision C's bench as it is, its coverage and mutants
lp-bench: lp-sources
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/lp_bench

# The same bench in the simulator with the gating checker (tb/srg_lp_gating.sv) bound into the design, every run of
# the bench, from the patched copies' folder where the bench finds its cases. Sign-off takes no bench that reaches
# into the design, so the checker runs here. A run passes with the bench's pass line, every one of the 43 gated
# clocks bound and no gating fault. The SRAM models are run-time copies that print no access.
LP_GATING := $(LP_BUILD)/gating
LP_TESTS := $(shell python3 -c 'import json; print(" ".join(arg.split("=")[1] for arg in \
    json.load(open("design_lp.json"))["bench"]["plusargs"] if arg.startswith("+test=")))')
.PHONY: lp-gating
lp-gating: lp-sources
	rm -rf $(LP_GATING)
	mkdir -p $(LP_GATING)
	for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do \
	    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $(KIT)/sky130_sram_macros/verilog/$$macro.v \
	        > $(LP_GATING)/$$macro.v || exit 1; \
	done
	failed=0; for test in $(LP_TESTS); do \
	    log=$(abspath $(LP_GATING))/$$test.log; \
	    $(call simulate_bench,$(LP_SRC),$(abspath $(LP_GATING))/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	        $(abspath $(LP_GATING))/sky130_sram_2kbyte_1rw1r_32x512_8.v $(RTL_FILES) tb/srg_tb.sv \
	        $(abspath tb/srg_lp_gating.sv),srg_tb,+test=$$test +period_ns=12.8,$$log); status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && grep -q "GATING total clocks 43 .* faults 0$$" $$log; \
	    then echo "pass $$test"; else echo "FAIL $$test, log in $$log"; grep -h "GATING FAULT\|ERROR" $$log | head -3; \
	        failed=$$((failed + 1)); fi; \
	done; \
	grep -h "^GATING total" $(LP_GATING)/workload.log; \
	test $$failed -eq 0

# The stepping's layout, checks and views: every target above in its own build folder with its settings, such as
# lp-synth, lp-place, lp-placed-checks, lp-final, lp-checks, lp-scan or lp-equivalence
LP_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(LP_BUILD)/pnr/sram_views/*.lef)
LP_SETTINGS := BUILD=$(LP_BUILD) FLOW_CONFIG=flow/srg_lp.mk FLOW_SDC=constraints/srg_compact_flow.sdc \
    SDC_FILES="$(filter-out constraints/srg_100m_%,$(wildcard constraints/*.sdc)) eco/srg_revb.sdc" \
    RTL_FILES="$(LP_RTL_FILES)" FOURSTATE_RTL=$(LP_SRC)/rtl FINAL_ECO=eco/srg_100m_race.tcl ECO_ROUNDS=1 ECO_HOLD_MARGIN=0.04 \
    ECO_TRIGGER_WINDOW="-0.195 -0.04" ECO_READ_DATA_MIN=0.15 \
    ECO_TITLE="Read race and hold ECO of the low-power stepping on its routed database" \
    SIGNOFF_CONFIG=$(LP_SIGNOFF_CONFIG) HOLD_UNCERTAINTY=0.06 HANDOFF_DIR=$(LP_BUILD)/handoff/srg_lp \
    HANDOFF_SDCS="srg_func.sdc srg_shift.sdc srg_common.sdc srg_revb.sdc" HANDOFF_EXTRA="srg_revb.sdc" \
    MODEL_EXTRA=eco/srg_revb.sdc PIN_ORDER_REFERENCE=$(HANDOFF_DIR)/srg_pins.txt RUN_INDEX=1 CHECK_UTILIZATION=44.5

.PHONY: lp
lp: lp-final

lp-%: lp-sources
	$(MAKE) --no-print-directory $* $(LP_SETTINGS)

# Hand-off views of the stepping with revision B's limits; its pin order is checked against revision A's, and its
# footprint, pins and pin places against revision C's hand-off (scripts/compare_footprint.py)
.PHONY: lp-handoff lp-footprint lp-image lp-power-groups lp-signoff
lp-handoff: lp-final
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/srg_pins.txt
	$(MAKE) --no-print-directory handoff $(LP_SETTINGS)
	$(MAKE) --no-print-directory lp-footprint

lp-footprint:
	$(MAKE) --no-print-directory revc-handoff
	python3 scripts/compare_footprint.py $(LP_BUILD)/handoff/srg_lp/srg.lef $(LP_BUILD)/handoff/srg_lp/srg_pins.txt \
	    $(BUILD)/handoff/srg_revc/srg.lef $(BUILD)/handoff/srg_revc/srg_pins.txt

# Picture of the stepping's final layout, reduced to 900 pixels for the README
lp-image: lp-final flow/images.tcl
	DEF=$(LP_BUILD)/final/srg.def LEFS="$(LP_LEFS)" LAYOUT_IMAGE=$(LP_BUILD)/final/srg_layout.png \
	    CLOCK_IMAGE=$(LP_BUILD)/final/srg_clock.png QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) \
	    -exit flow/images.tcl
	convert $(LP_BUILD)/final/srg_layout.png -resize 900x doc/images/layout_lp.png

# The stepping's power by group from its sign-off run, as revision C's
lp-power-groups:
	python3 scripts/report_power_groups.py $(BUILD)/signoff/srg_lp

# Sign-off of the stepping, its own checks, the gating checker, scan shift, four-state, equivalence, hand-off and
# power by group; every step runs, and any failure fails the target
lp-signoff: lp-final
	status=0; \
	$(MAKE) --no-print-directory limits || status=1; \
	signoff run $(LP_SIGNOFF_CONFIG) -D build=$(LP_BUILD) $(call release_bars,srg_lp) || status=1; \
	$(MAKE) --no-print-directory lp-checks || status=1; \
	$(MAKE) --no-print-directory lp-gating || status=1; \
	$(MAKE) --no-print-directory lp-scan || status=1; \
	$(MAKE) --no-print-directory lp-fourstate || status=1; \
	$(MAKE) --no-print-directory lp-equivalence || status=1; \
	$(MAKE) --no-print-directory lp-handoff || status=1; \
	$(MAKE) --no-print-directory lp-power-groups || status=1; \
	exit $$status
