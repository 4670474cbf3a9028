FLOW_HOME ?= /opt/orfs/flow

BUILD := $(CURDIR)/build
WORK ?= $(BUILD)/flow
RESULTS := $(WORK)/results/asap7/swd/base
REPORTS := $(WORK)/reports/asap7/swd/base
LOGS := $(WORK)/logs/asap7/swd/base

# FLOW INVOCATION
THREADS ?= 8
# The platform sets DONT_USE_CELLS with '=', so the full list must come from the command line.
# DFFHQx4 joins it so that every plain flop maps to DFFHQNx1, which the scan swap expects.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) SWD_BUILD=$(BUILD) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")
OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: setup synth outline floorplan place cts route final gds eco handoff picture signoff own-checks activity check-floorplan ci-flow \
  test-sram-list test-check-floorplan test-ci-flow clean

# SRAM LIST
setup: $(BUILD)/setup/sram.mk

$(BUILD)/setup/sram.mk: scripts/setup_macros.sh
	scripts/setup_macros.sh $(BUILD)/setup

# SYNTHESIS
# The flow keeps a flattened copy of its constraints, so a changed constraint file renews it.
FLOW_SDC := flow/swd.sdc $(foreach file,clocks derates ports scan crossings,constraints/func/$(file).sdc)

synth: setup
	$(ORFS) synth
	@if [ -n "$$(find $(FLOW_SDC) -newer $(RESULTS)/1_synth.sdc)" ]; then \
	  $(ORFS) do-1_synth; fi
	@grep -E " cells$$|Chip area" $(REPORTS)/synth_stat.txt

# OUTLINE
# An outline that comes out unchanged keeps its time, so that a new setting for a later stage
# does not send the flow back to the floorplan.
OUTLINE_MK := $(WORK)/outline/outline.mk

outline: $(WORK)/outline/outline.stamp
	@cat $(WORK)/outline/outline.txt

$(WORK)/outline/outline.stamp: $(RESULTS)/1_synth.odb flow/outline.tcl flow/config.mk
	@if [ -f $(OUTLINE_MK) ]; then cp -p $(OUTLINE_MK) $(OUTLINE_MK).previous; fi
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	@if [ -f $(OUTLINE_MK).previous ] && cmp -s $(OUTLINE_MK) $(OUTLINE_MK).previous; then \
	  touch -r $(OUTLINE_MK).previous $(OUTLINE_MK); fi
	@rm -f $(OUTLINE_MK).previous
	@touch $@

$(RESULTS)/1_synth.odb:
	$(MAKE) synth

# FLOORPLAN
# A new outline invalidates the floorplan, which the flow's own rules don't see.
floorplan: synth outline
	@if [ -f $(RESULTS)/2_1_floorplan.odb ] && [ $(OUTLINE_MK) -nt $(RESULTS)/2_1_floorplan.odb ]; then \
	  $(ORFS) clean_floorplan clean_place; fi
	$(ORFS) floorplan
	@cat $(REPORTS)/2_2_macro_choice.txt

# PLACEMENT
place: floorplan
	$(ORFS) place
	@$(MAKE) --no-print-directory $(REPORTS)/3_place_summary.txt

$(REPORTS)/3_place_summary.txt: $(RESULTS)/3_place.odb flow/place_report.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report

# CLOCK TREE
# A changed hook renews the stage, which the flow's own rules don't see.
CTS_HOOKS := flow/cts_setup.tcl flow/cts_repair.tcl

cts: place
	@if [ -f $(RESULTS)/4_cts.odb ] && [ -n "$$(find $(CTS_HOOKS) -newer $(RESULTS)/4_cts.odb)" ]; then \
	  $(ORFS) clean_cts clean_route clean_finish; fi
	$(ORFS) cts
	@$(MAKE) --no-print-directory $(REPORTS)/4_clock.txt $(REPORTS)/4_cts_summary.txt

$(REPORTS)/4_clock.txt: $(RESULTS)/4_cts.odb scripts/clock_report.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=4_2_clock_report \
	  SWD_CLOCK_STAGE=4_cts

# Size, slack at each corner and the worst paths grouped by register, for any stage's database.
$(REPORTS)/%_summary.txt: $(RESULTS)/%.odb flow/stage_report.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=$*_stage_report SWD_STAGE=$*

# ROUTING
# Global route, antenna repair, detailed route and filler cells.
ROUTE_HOOKS := $(wildcard flow/global_route.tcl)

route: cts
	$(if $(ROUTE_HOOKS),@if [ -f $(RESULTS)/5_1_grt.odb ] && [ -n "$$(find $(ROUTE_HOOKS) -newer $(RESULTS)/5_1_grt.odb)" ]; then \
	  $(ORFS) clean_route clean_finish; fi)
	$(ORFS) route
	@$(MAKE) --no-print-directory $(REPORTS)/5_1_grt_summary.txt

# FINAL REPORT AND GDS
# The final report extracts the routed layout, times it with each corner's parasitics and
# reports power and the drop on each rail. The GDS is streamed from the final database.
FINAL_HOOKS := flow/final_setup.tcl flow/final_report.tcl

final: route activity
	@if [ -f $(RESULTS)/6_final.odb ] && [ -n "$$(find $(FINAL_HOOKS) -newer $(RESULTS)/6_final.odb)" ]; then \
	  $(ORFS) clean_finish; fi
	$(ORFS) finish
	@$(MAKE) --no-print-directory $(REPORTS)/6_clock.txt $(REPORTS)/6_final_summary.txt

$(REPORTS)/6_clock.txt: $(RESULTS)/6_final.odb scripts/clock_report.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=6_2_clock_report \
	  SWD_CLOCK_STAGE=6_final

gds: final
	$(ORFS) gds

# ECO
# One round on the routed database repairs slew, load, setup and hold on its extracted wires and
# routes the changed nets again. It is for the last few misses of the main flow, and its database
# is signed off and handed over when SIGNOFF_VARIANT is eco. The round fails when detailed routing
# stops on a pin without access (DRT-1231) or leaves violations.
ECO_RESULTS := $(WORK)/results/asap7/swd/eco
# SIGNOFF_VARIANT names the database that is signed off and handed over: "eco" after the ECO
# round, or "base" when the main flow leaves nothing for it.
SIGNOFF_VARIANT ?= base
ECO_REPORTS := $(WORK)/reports/asap7/swd/eco
ECO_ORFS := $(ORFS) FLOW_VARIANT=eco
ACTIVITY_FILE := $(BUILD)/power/workload_activity.txt

eco: $(ECO_RESULTS)/6_final.gds
	@cat $(ECO_REPORTS)/6_0_eco.txt $(ECO_REPORTS)/6_final_report.txt

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb flow/eco.tcl
	mkdir -p $(ECO_RESULTS)
	ln -sfn $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco_in.odb
	ln -sfn $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_0_eco_in.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco SWD_ECO_SPEF=$(RESULTS)/6_final.spef

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(FINAL_HOOKS) $(ACTIVITY_FILE)
	$(ECO_ORFS) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_final_stage_report SWD_STAGE=6_final
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=6_2_clock_report \
	  SWD_CLOCK_STAGE=6_final
	$(ECO_ORFS) do-gds

$(RESULTS)/6_final.odb:
	$(MAKE) final

# LAYOUT PICTURE
# The final report's routing view, made small enough to keep in the repository.
picture: runs/layout_routed.png

runs/layout_routed.png: $(WORK)/reports/asap7/swd/$(SIGNOFF_VARIANT)/final_routing.webp.png
	convert $< -resize 480x -colors 32 $@

# WORKLOAD ACTIVITY
# The bench's workload run, traced at RTL, gives the final report the activity of every register,
# clock gate and input. The netlist's registers keep their RTL names, which is how they are found.
ACTIVITY := $(BUILD)/power
DESIGN_KEYS = $(shell python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))' $(1))
TRACE_FILES = $(call DESIGN_KEYS,"' '.join(d['bench']['files'] + d['files'])") scripts/workload_cells.sv scripts/workload_trace.sv
CLOCK_PERIOD_NS = $(call DESIGN_KEYS,"d['clocks'][0]['period_ns']")

activity: $(ACTIVITY)/workload_activity.txt

$(ACTIVITY)/workload_activity.txt: design.json $(TRACE_FILES) scripts/vcd_activity.py
	mkdir -p $(ACTIVITY)
	verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --output-split 20000 --output-split-cfuncs 1000 --build-jobs 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
	  --Mdir $(ACTIVITY)/obj --top-module swd_workload_trace -o trace -Itb -Irtl $(TRACE_FILES) > $(ACTIVITY)/build.log 2>&1
	$(ACTIVITY)/obj/trace +test=workload +period_ns=$(CLOCK_PERIOD_NS) +vcd=$(ACTIVITY)/workload.vcd > $(ACTIVITY)/workload.log
	grep -q "BENCH PASS" $(ACTIVITY)/workload.log
	scripts/vcd_activity.py $(ACTIVITY)/workload.vcd $@ --period-ns $(CLOCK_PERIOD_NS)

# HAND-OFF VIEWS
# The views are taken from the signed-off database, which these two settings name.
FINAL_RESULTS ?= $(WORK)/results/asap7/swd/$(SIGNOFF_VARIANT)
FINAL_ORFS ?= $(ORFS) FLOW_VARIANT=$(SIGNOFF_VARIANT)
HANDOFF := $(BUILD)/handoff
HANDOFF_MODEL := $(HANDOFF)/model
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
# Each mode and corner has a late and an early Liberty model; the functional ones keep the
# names of the first release.
LIB_PREFIX_func := swd_top
LIB_PREFIX_shift := swd_top_shift
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/$(LIB_PREFIX_$(mode))_$(corner).lib $(HANDOFF)/$(LIB_PREFIX_$(mode))_$(corner)_early.lib))
HANDOFF_BOUNDARIES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_MODEL)/$(mode)_$(corner)_boundary.txt))
HANDOFF_VIEWS := $(HANDOFF)/swd_top.gds $(HANDOFF)/swd_top.lef $(HANDOFF)/swd_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/swd_top_$(corner).spef) $(HANDOFF_LIBS) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/swd_top_$(mode).sdc)
HANDOFF_RUN = $(FINAL_ORFS) run SWD_FINAL_RESULTS=$(FINAL_RESULTS) SWD_HANDOFF=$(HANDOFF) \
  SWD_HANDOFF_MODEL=$(HANDOFF_MODEL) SWD_FLOW_DIR=$(CURDIR)/flow
# The typical corner reads the kit's typical cells and the SRAM's only view. The flow sets the
# kit's list after reading the design's settings, so the list is passed unexpanded.
TYP_LIBS := TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SWD_SRAM_LIBS)'
# The model sessions run side by side, each on two threads: six of them take about 30 GB.
MODEL_JOBS ?= 6
MODEL_THREADS := 2

.PHONY: check-liberty-agreement test-liberty-agreement handoff-views

handoff: handoff-views
	@ls -l $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory check-liberty-agreement

handoff-views:
	$(MAKE) --no-print-directory -j $(MODEL_JOBS) $(HANDOFF_VIEWS)

$(HANDOFF)/swd_top.gds: $(FINAL_RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# The kit's extraction rules hold one process corner, so every corner gets the same parasitics.
$(HANDOFF)/swd_top_%.spef: $(FINAL_RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $(FINAL_RESULTS)/6_final.spef $@

$(HANDOFF)/swd_top.lef $(HANDOFF)/swd_top.v &: $(FINAL_RESULTS)/6_final.gds flow/handoff.tcl | $(BUILD)/setup/sram.mk
	@mkdir -p $(HANDOFF)
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_0_handoff

# Each mode's constraints are read on the routed block and written flat.
$(HANDOFF)/swd_top_func.sdc: $(wildcard constraints/func/*.sdc)
$(HANDOFF)/swd_top_shift.sdc: $(wildcard constraints/shift/*.sdc)
$(HANDOFF)/swd_top_%.sdc: $(FINAL_RESULTS)/6_final.gds flow/handoff_sdc.tcl | $(BUILD)/setup/sram.mk
	@mkdir -p $(HANDOFF)
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=7_1_handoff_$* \
	  SWD_HANDOFF_MODE=$* SWD_HANDOFF_SDC="$(SDC_$*)"

# TIMING MODELS
# For each mode and corner, one session times the flat block as sign-off does (the boundary:
# every port's worst slack, the input capacitances, each clock's reference register), and a
# second one characterizes the arcs on the same block without drivers or uncertainty, sweeping
# the inputs' transitions and the outputs' loads (flow/handoff_timing.tcl). The Liberty writer
# turns the tables into the late and the early model. The output nets' parasitics are read again
# after each load, from a copy of their own.
$(HANDOFF_MODEL)/ports.spef: $(FINAL_RESULTS)/6_final.gds scripts/spef_port_nets.py
	@mkdir -p $(HANDOFF_MODEL)
	scripts/spef_port_nets.py $(FINAL_RESULTS)/6_final.spef $@

# The kit's corners, as its cell libraries state them, and its cells' transition limit
# (default_max_transition), which the models put on every input.
MODEL_VOLTAGE_slow := 0.63
MODEL_VOLTAGE_typ := 0.70
MODEL_VOLTAGE_fast := 0.77
MODEL_TEMPERATURE_slow := 100
MODEL_TEMPERATURE_typ := 25
MODEL_TEMPERATURE_fast := 0
MODEL_MAX_TRANSITION := 320
# The constraints' input driver, from the kit's cell library of each corner. The clock pins get the
# capacitance into which it has the delay that it has into the block's clock nets.
MODEL_DRIVER := BUFx4_ASAP7_75t_R
# A lumped input capacitance stands for a resistive net only approximately: on run six-5's routed
# database the top level read up to 4.0 ps more hold slack at TT than the flat block before the
# guard band (scan_in[15], 18.5 fF of net with a long wire to the repeater that is its first load).
# Every check and late delay of the models is 3 ps longer, and every early delay 3 ps shorter.
# The models are written again when the guard band changes (guard.txt keeps its value).
MODEL_GUARD_PS := 3

$(HANDOFF_MODEL)/guard.txt: FORCE
	@mkdir -p $(HANDOFF_MODEL)
	@echo $(MODEL_GUARD_PS) | cmp -s - $@ || echo $(MODEL_GUARD_PS) > $@

.PHONY: FORCE
FORCE:
KIT_CORNER_slow := SS
KIT_CORNER_typ := TT
KIT_CORNER_fast := FF
DRIVER_LIBRARY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(KIT_CORNER_$(1))_*.lib*)

# $(1) mode, $(2) corner
define MODEL_RULES
$(HANDOFF_MODEL)/$(1)_$(2)_boundary.txt: $(FINAL_RESULTS)/6_final.gds flow/handoff_boundary.tcl \
  flow/handoff_common.tcl $(wildcard constraints/$(1)/*.sdc) | $(BUILD)/setup/sram.mk
	@mkdir -p $(HANDOFF_MODEL)
	$$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_boundary.tcl RUN_LOG_NAME_STEM=7_2_boundary_$(1)_$(2) \
	  SWD_HANDOFF_MODE=$(1) SWD_HANDOFF_SDC="$$(SDC_$(1))" CORNERS=$(2) $$(TYP_LIBS) NUM_CORES=$(MODEL_THREADS)

$(HANDOFF_MODEL)/$(1)_$(2)_arcs.txt: $(HANDOFF_MODEL)/$(1)_$(2)_boundary.txt $(HANDOFF_MODEL)/ports.spef \
  flow/handoff_timing.tcl flow/handoff_common.tcl | $(BUILD)/setup/sram.mk
	$$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=7_3_arcs_$(1)_$(2) \
	  SWD_HANDOFF_MODE=$(1) SWD_HANDOFF_SDC="$$(SDC_$(1))" CORNERS=$(2) $$(TYP_LIBS) NUM_CORES=$(MODEL_THREADS) \
	  SWD_HANDOFF_PORT_SPEF=$(HANDOFF_MODEL)/ports.spef

$(HANDOFF)/$(LIB_PREFIX_$(1))_$(2).lib $(HANDOFF)/$(LIB_PREFIX_$(1))_$(2)_early.lib &: \
  $(HANDOFF_MODEL)/$(1)_$(2)_arcs.txt scripts/write_liberty_model.py $(HANDOFF_MODEL)/guard.txt
	scripts/write_liberty_model.py $(HANDOFF_MODEL)/$(1)_$(2)_boundary.txt $(HANDOFF_MODEL)/$(1)_$(2)_arcs.txt \
	  --late $(HANDOFF)/$(LIB_PREFIX_$(1))_$(2).lib --early $(HANDOFF)/$(LIB_PREFIX_$(1))_$(2)_early.lib \
	  --voltage $(MODEL_VOLTAGE_$(2)) --temperature $(MODEL_TEMPERATURE_$(2)) --max-transition $(MODEL_MAX_TRANSITION) \
	  --drive $(HANDOFF_MODEL)/$(1)_$(2)_drive.txt \
	  --driver-library "$(call DRIVER_LIBRARY,$(2))" --driver-cell $(MODEL_DRIVER) --driver-pin Y \
	  --work $(HANDOFF_MODEL)/calibration --guard $(MODEL_GUARD_PS)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call MODEL_RULES,$(mode),$(corner)))))

# A final database of the base flow is streamed here; the ECO's rules stream their own.
ifneq ($(FINAL_RESULTS),$(ECO_RESULTS))
$(FINAL_RESULTS)/6_final.gds: $(FINAL_RESULTS)/6_final.odb
	$(FINAL_ORFS) do-gds
endif

# AGREEMENT OF THE MODELS WITH THE FLAT BLOCK
# A top level that holds only the block, read by its models, is timed with each mode's clocks,
# drivers, loads, budgets and bounds; every port's slack must lie within 2 ps above and 15 ps
# below the flat block's (scripts/check_liberty_agreement.py). The mode's case analysis stays out,
# since the models are the mode's, and the block's derates give way to the top level's own (the
# same 5%) on everything but the block, whose models carry its variation. The drivers come from
# the kit's cell library of the corner.
AGREEMENT_SDC = $(foreach file,clocks ports scan crossings,constraints/$(1)/$(file).sdc)
AGREEMENT_DIR := $(HANDOFF_MODEL)/agreement
# $(1) mode, $(2) corner, $(3) late model, $(4) early model, $(5) work folder
AGREEMENT = scripts/check_liberty_agreement.py --mode $(1) --corner $(2) \
  --boundary $(HANDOFF_MODEL)/$(1)_$(2)_boundary.txt --late $(3) --early $(4) \
  $(addprefix --cell-library ,$(call DRIVER_LIBRARY,$(2))) $(addprefix --sdc ,$(call AGREEMENT_SDC,$(1))) --work $(5)

check-liberty-agreement: $(HANDOFF_LIBS) $(HANDOFF_BOUNDARIES)
	@status=0; $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call AGREEMENT,$(mode),$(corner),$(HANDOFF)/$(LIB_PREFIX_$(mode))_$(corner).lib,\
	  $(HANDOFF)/$(LIB_PREFIX_$(mode))_$(corner)_early.lib,$(AGREEMENT_DIR)) || status=1;)) exit $$status

# The first release's models, which carry no variation, fail the same comparison.
test-liberty-agreement: $(HANDOFF_BOUNDARIES) $(HANDOFF_LIBS)
	tests/liberty_agreement_bad.sh $(CHECKS_DIR)/liberty_agreement_bad $(HANDOFF) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  "$(call AGREEMENT,$(mode),$(corner),@LATE@,@EARLY@,$(CHECKS_DIR)/liberty_agreement_bad/$(mode)_$(corner))"))

# COMMITTED VIEWS
# The LEF and Liberty views are committed in views/ as copies of a hand-off build, and sign-off
# compares them with each new build ([[rebuilt]] in signoff/swd.toml). This target renews them.
COMMITTED_VIEWS := swd_top.lef $(notdir $(HANDOFF_LIBS))

.PHONY: views
views: $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	cp $^ views/

# The abstract writer on the final database and on a copy with one M8 strap taken off.
HANDOFF_LEF_BAD = $(CHECKS_DIR)/handoff_lef_bad

.PHONY: test-handoff-lef
test-handoff-lef: $(FINAL_RESULTS)/6_final.odb | $(BUILD)/setup/sram.mk
	tests/handoff_lef_bad.sh prepare $(FINAL_RESULTS)/6_final.odb $(HANDOFF_LEF_BAD)
	@for name in control no_strap; do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_9_handoff_lef_$$name \
	    SWD_FINAL_RESULTS=$(HANDOFF_LEF_BAD)/$$name SWD_HANDOFF=$(HANDOFF_LEF_BAD)/$$name/out \
	    > $(HANDOFF_LEF_BAD)/$$name.log 2>&1; echo $$? > $(HANDOFF_LEF_BAD)/$$name.status; done
	tests/handoff_lef_bad.sh judge $(HANDOFF_LEF_BAD)

# SIGN-OFF
# Every result is rebuilt up to the GDS and the hand-off views before the sign-off run, which reads
# them all and compares the committed views with the rebuilt ones. The project's own scripts run
# after it, as the prerequisites of own-checks.
OWN_CHECKS ?= check-floorplan test-sram-list test-check-floorplan
SIGNOFF_LOG := $(BUILD)/signoff.log

signoff: setup synth floorplan place cts route final $(filter eco,$(SIGNOFF_VARIANT)) $(FINAL_RESULTS)/6_final.gds \
  handoff-views
	signoff run -j $(THREADS) --record -D variant=$(SIGNOFF_VARIANT) signoff/swd.toml > $(SIGNOFF_LOG) 2>&1; \
	  status=$$?; tail -n 40 $(SIGNOFF_LOG); \
	  $(MAKE) --no-print-directory own-checks || status=1; exit $$status

own-checks: $(OWN_CHECKS)

# CHECKS
check-floorplan: place
	SWD_CHECK_ODB=$(RESULTS)/3_place.odb SWD_CHECK_CONFIG=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

# CONTINUOUS INTEGRATION
# Runs to global placement, then reads the flow's constraints and each mode's set afresh on the
# placed database. A name that matches nothing shows only as a warning, so the log is searched.
MODE_FILES := clocks test derates ports scan crossings
SDC_flow := $(CURDIR)/flow/swd.sdc
SDC_func := $(foreach file,$(MODE_FILES),$(CURDIR)/constraints/func/$(file).sdc)
SDC_shift := $(foreach file,$(MODE_FILES),$(CURDIR)/constraints/shift/$(file).sdc)
SDC_unmatched := $(CURDIR)/tests/cases/unmatched_port.sdc
SDC_MISSES := STA-0391|\[WARNING STA-[0-9]+\] [a-z_ ]+ '[^']*' (clock )?not found|no valid objects

ci-flow: floorplan
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory ci-check-flow ci-check-func ci-check-shift

ci-check-%:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=3_3_ci_$* \
	  SWD_CI_ODB=$(RESULTS)/3_3_place_gp.odb SWD_CI_SDC="$(SDC_$*)"
	@if grep -E "$(SDC_MISSES)" $(LOGS)/3_3_ci_$*.log; then \
	  echo "ci_check: constraints of $* name objects that do not exist"; exit 1; fi

# NEGATIVE TESTS
# Each of these must see its check fail on a bad input.
test-sram-list: setup
	tests/withdrawn_sram.sh $(BUILD)/setup/sram.mk

test-check-floorplan: place
	tests/check_floorplan_bad.sh $(RESULTS)/3_place.odb flow/config.mk $(BUILD)/tests

test-ci-flow: ci-flow
	! $(MAKE) --no-print-directory ci-check-unmatched

clean:
	rm -rf $(WORK) $(BUILD)/setup $(BUILD)/tests

# SCAN, FOUR-STATE AND SLVT CHECKS
# These cover what the sign-off command does not measure. The netlist checks read the ECO's
# final database once it exists, else the flow's final one, else the placed one.
CHECKS_DIR := $(BUILD)/checks
CHECK_DB = $(firstword $(wildcard $(FINAL_RESULTS)/6_final.odb $(RESULTS)/6_final.odb) $(RESULTS)/3_place.odb)
CHAIN_REPORT := $(REPORTS)/3_1_scan_chains.txt
CHECK_OPENROAD := openroad -exit -no_init -threads 4

.PHONY: scan-check four-state-check slvt-check test-scan-check test-four-state-check test-slvt-check

scan-check: place
	scripts/scan_shift_check.sh $(CHECK_DB) $(CHAIN_REPORT) $(CHECKS_DIR)/scan_shift

four-state-check:
	scripts/four_state_check.sh $(CURDIR) $(CHECKS_DIR)/four_state

slvt-check: place
	@mkdir -p $(CHECKS_DIR)
	@SWD_SLVT_DESIGN=$(CHECK_DB) $(CHECK_OPENROAD) scripts/slvt_share.tcl > $(CHECKS_DIR)/slvt_share.log 2>&1 \
	  || { grep -E "slvt_share|ERROR" $(CHECKS_DIR)/slvt_share.log; exit 1; }
	@grep "^slvt_share" $(CHECKS_DIR)/slvt_share.log

test-scan-check: place
	tests/scan_shift_bad.sh $(CHECK_DB) $(CHAIN_REPORT) $(CHECKS_DIR)/scan_shift_bad

test-four-state-check:
	tests/four_state_bad.sh $(CHECKS_DIR)/four_state_bad

test-slvt-check:
	tests/slvt_share_bad.sh

# With -k, every check gives its verdict even after one has failed.
own-checks: scan-check four-state-check slvt-check test-scan-check test-four-state-check test-slvt-check \
  check-liberty-agreement test-liberty-agreement test-handoff-lef

# TEST COMMAND
# CI runs the function checks beside the flow to global placement; see scripts/ci.sh.
.PHONY: ci cases model-test

ci:
	scripts/ci.sh

cases:
	python3 model/swd_model.py

model-test:
	python3 -m unittest discover model
