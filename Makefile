# fte block build

include flow/kit.mk
include tools/tools.mk

TOP := fte
BUILD := build/flow

# Level of sign-off, and the core clock period in ps, the one setting that the constraints take it from
LEVEL ?= fte
CORE_PERIOD_PS ?= 689.65
export CORE_PERIOD_PS
export FLOW_LEVEL := $(LEVEL)
STAMPS := $(BUILD)/inputs
DESIGN := design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

export FLOW_TOP := $(TOP)
export FLOW_RESULTS := $(BUILD)
export FLOW_RTL := $(RTL)
export FLOW_SDC := constraints/func.sdc
export FLOW_LIBS := $(SLOW_LIBS)
export FLOW_DONT_USE := $(DONT_USE)
export FLOW_LAYOUT_DONT_USE := $(LAYOUT_DONT_USE)
export FLOW_SYNTH_EFFORT := $(SYNTH_EFFORT)
export FLOW_PLATFORM := $(PLATFORM_DIR)
export FLOW_TECH_LEF := $(TECH_LEF)
export FLOW_CELL_LEFS := $(CELL_LEFS)
export FLOW_MACRO_LEFS := $(MACRO_LEFS)

.PHONY: synth floorplan place check-floorplan early FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb

# Input stamps hold the content hashes of a stage's inputs, settings and tool versions. A stamp file is
# rewritten only when that content changes, so a stage reruns on a change of content, never of a date.
update_stamp = mkdir -p $(@D) && { echo '$(2)'; $(TOOL_VERSIONS); sha256sum $(1); } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

# Synthesis
SYNTH_INPUTS := $(RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk flow/kit.mk $(DESIGN)

$(STAMPS)/synth: FORCE
	@$(call update_stamp,$(SYNTH_INPUTS),$(SLOW_LIBS) $(DONT_USE) $(SYNTH_EFFORT) $(CORE_PERIOD_PS))

$(BUILD)/synth.v: $(STAMPS)/synth
	@echo "synthesis: $(TOP)"
	$(SYNTHESIZE) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@cat $(BUILD)/synth_results.txt

# Floorplan: outline, rules, macros, pins, taps, power grid and scan flops
FLOORPLAN_INPUTS := $(BUILD)/synth.v constraints/func.sdc flow/settings.tcl flow/floorplan.tcl flow/rules.tcl \
	flow/macros.tcl flow/pins.tcl flow/power_grid.tcl flow/scan_swap.tcl flow/parasitics.tcl flow/kit.mk tools/tools.mk

$(STAMPS)/floorplan: $(BUILD)/synth.v FORCE
	@$(call update_stamp,$(FLOORPLAN_INPUTS),$(CELL_LEFS) $(MACRO_LEFS) $(CORE_PERIOD_PS))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	@echo "floorplan: $(TOP)"
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@grep -A12 "^Floorplan summary" $(BUILD)/floorplan.log

# Placement: global placement, scan stitch, repair and detailed placement
PLACE_INPUTS := $(BUILD)/floorplan.odb flow/kit.mk constraints/func.sdc constraints/shift.sdc flow/settings.tcl flow/place.tcl flow/placement_clock.tcl \
	flow/scan_stitch.tcl flow/rules.tcl flow/report_timing.tcl flow/parasitics.tcl tools/tools.mk

$(STAMPS)/place: $(BUILD)/floorplan.odb FORCE
	@$(call update_stamp,$(PLACE_INPUTS),$(LAYOUT_DONT_USE) $(CORE_PERIOD_PS))

$(BUILD)/placed.odb: $(STAMPS)/place
	@echo "placement: $(TOP)"
	$(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@grep -A8 "^Placement summary" $(BUILD)/place.log
	for mode in func shift; do \
		FLOW_MODE=$$mode $(LAYOUT) flow/report_timing.tcl > $(BUILD)/timing_$$mode.log 2>&1 || exit 1; \
		grep -A6 "^Timing summary" $(BUILD)/timing_$$mode.log; \
	done

# Floorplan targets on the placed design
check-floorplan: $(BUILD)/placed.odb
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log
	@grep -q "^floorplan check: PASS" $(BUILD)/check_floorplan.log

# Constraints and taps before routing
early: $(BUILD)/placed.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/placed.def --out build/signoff/$(LEVEL).early

# ---------------------------------------------------------------------------
# Verification checks: four-state reset simulation and equivalence
# ---------------------------------------------------------------------------

include tools/verif.mk

.PHONY: four-state four-state-netlist equivalence

VERIF := build/verif
NETLIST ?= $(BUILD)/synth.v
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
FOUR_STATE_SEED ?= 1
RTL_COPY ?=

# The scan outputs are taken off both sides, because the chains are stitched after synthesis in an order that
# the RTL does not have
EQUIVALENCE_REMOVED_PORTS := scan_out

# A netlist of the layout is compared with the synthesized netlist, and that one with the RTL
EQUIVALENCE_GOLDEN := $(BUILD)/synth.v
EQUIVALENCE_FROM_LAYOUT = $(filter-out $(abspath $(EQUIVALENCE_GOLDEN)),$(abspath $(NETLIST)))
EQUIVALENCE_ROOT = $(shell readlink -f $(dir $(abspath $(BUILD))))/verif
EQUIVALENCE_DIR = $(EQUIVALENCE_ROOT)/equivalence_$(notdir $(basename $(EQUIVALENCE_GOLDEN)))
EQUIVALENCE_LAYOUT_DIR = $(EQUIVALENCE_ROOT)/layout_equivalence_$(notdir $(basename $(NETLIST)))

# Reset from an all-unknown start, on the RTL (or a changed copy of it in RTL_COPY) or on a netlist
four-state:
	python3 scripts/four_state_reset.py --simulator '$(SIMULATE_FOUR_STATE)' --seed $(FOUR_STATE_SEED) \
		--clk-period $(CORE_PERIOD_PS) --design $(DESIGN) \
		$(if $(RTL_COPY),--rtl-dir $(RTL_COPY) --out $(VERIF)/four_state_$(notdir $(RTL_COPY)),--out $(VERIF)/four_state_rtl)

four-state-netlist: $(NETLIST)
	python3 scripts/four_state_reset.py --simulator '$(SIMULATE_FOUR_STATE)' --seed $(FOUR_STATE_SEED) \
		--clk-period $(CORE_PERIOD_PS) \
		--netlist $(NETLIST) --cell-models $(CELL_MODELS) --out $(VERIF)/four_state_$(notdir $(basename $(NETLIST)))

# Netlist against the RTL. Each check must run in the real folder behind the build link, with its inputs one
# folder below.
equivalence: $(EQUIVALENCE_GOLDEN) $(NETLIST)
	@echo "equivalence: $(EQUIVALENCE_GOLDEN) against the RTL in $(EQUIVALENCE_DIR)"
	@rm -rf $(EQUIVALENCE_DIR)
	@mkdir -p $(EQUIVALENCE_DIR)/inputs $(EQUIVALENCE_DIR)/synth
	@echo "equivalence: synthesis with inner stages"
	@$(EQUIVALENCE_SYNTHESIZE) > $(EQUIVALENCE_DIR)/synth/synth.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/synth/synth.log; exit 1; }
	@cmp -s $(EQUIVALENCE_DIR)/synth/synth.v $(EQUIVALENCE_GOLDEN) && echo "equivalence: the stages come from the same netlist" || \
		echo "equivalence: the stages come from another netlist and can guide the proof less"
	@echo "equivalence: reference"
	@$(EQUIVALENCE_REFERENCE) > $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	@python3 scripts/remove_netlist_ports.py $(EQUIVALENCE_GOLDEN) $(EQUIVALENCE_DIR)/inputs/netlist.v --top $(TOP) \
		$(addprefix --port ,$(EQUIVALENCE_REMOVED_PORTS))
	@$(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/job.yaml
	@echo "equivalence: proof"
	@cd $(EQUIVALENCE_DIR) && start=$$(date +%s) && { $(EQUIVALENCE_CHECK) > run.log 2>&1; status=$$?; } && \
		tail -3 run.log && echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s" && test $$status -eq 0
ifneq ($(EQUIVALENCE_FROM_LAYOUT),)
	@echo "equivalence: $(NETLIST) against $(EQUIVALENCE_GOLDEN) in $(EQUIVALENCE_LAYOUT_DIR)"
	@rm -rf $(EQUIVALENCE_LAYOUT_DIR)
	@mkdir -p $(EQUIVALENCE_LAYOUT_DIR)/inputs
	@python3 scripts/remove_netlist_ports.py $(EQUIVALENCE_GOLDEN) $(EQUIVALENCE_LAYOUT_DIR)/inputs/golden.v --top $(TOP) \
		$(addprefix --port ,$(EQUIVALENCE_REMOVED_PORTS))
	@python3 scripts/remove_netlist_ports.py $(NETLIST) $(EQUIVALENCE_LAYOUT_DIR)/inputs/netlist.v --top $(TOP) \
		$(addprefix --port ,$(EQUIVALENCE_REMOVED_PORTS))
	@$(EQUIVALENCE_LAYOUT_JOB) > $(EQUIVALENCE_LAYOUT_DIR)/job.yaml
	@echo "equivalence: proof against the synthesized netlist"
	@cd $(EQUIVALENCE_LAYOUT_DIR) && start=$$(date +%s) && { $(EQUIVALENCE_CHECK) > run.log 2>&1; status=$$?; } && \
		tail -3 run.log && echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s" && test $$status -eq 0
endif

# ---------------------------------------------------------------------------
# Formal checks: the statistics block against copies with the read enable of macro B stuck high and stuck low
# ---------------------------------------------------------------------------

.PHONY: formal

FORMAL := build/formal
FORMAL_STATS := $(FORMAL)/stats_read_enable

# Each proof file states the result that it expects, and sby exits with 0 only on that result, never on a
# time-out or an undecided proof
formal_proof = start=$$(date +%s); \
	STATS_VARIANTS=$(FORMAL_STATS)/variants sby -f -j 2 -d $(FORMAL_STATS)/$(1) tests/formal/stats_read_enable/$(1).sby \
		> $(FORMAL_STATS)/$(1).log 2>&1; \
	status=$$?; \
	result=$$(sed -n 's/.* DONE (\([A-Z]*\), rc=.*/\1/p' $(FORMAL_STATS)/$(1).log); \
	failed=$$(sed -n 's/.* failed assertion .* at \([^ :]*:[0-9]*\)[^ ]* step \([0-9]*\)$$/ at step \2 (\1)/p' $(FORMAL_STATS)/$(1).log | head -1); \
	echo "formal: $(1) $${result:-no result}$$failed, expected $$(sed -n 's/^expect //p' tests/formal/stats_read_enable/$(1).sby), $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0

formal:
	@rm -rf $(FORMAL_STATS)
	@mkdir -p $(FORMAL_STATS)
	python3 scripts/stats_variants.py rtl/fte_stats.sv rtl/fte_ram_64x64.sv --out $(FORMAL_STATS)/variants
	@$(call formal_proof,stuck_high)
	@$(call formal_proof,stuck_low)
	@test -s $(FORMAL_STATS)/stuck_low/engine_0/trace.vcd || { echo "formal: stuck_low left no counterexample"; exit 1; }

# ---------------------------------------------------------------------------
# Checks of every landing
# ---------------------------------------------------------------------------

.PHONY: test ci-flow

# Lock, design description, bench runs, coverage and mutants on the repaired levels' patched copies, the bench at
# the grade's clock, and the saturation runs that fit CI on every level
test: eco2-sources grade2-sources c2eco2-sources
	$(MAKE) -j 3 --output-sync=target test-eco2 test-c2eco2 test-grade2

.PHONY: test-eco2 test-c2eco2 test-grade2

test-eco2:
	signoff run signoff/$(ECO2).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/$(ECO2).test

test-c2eco2:
	signoff run signoff/$(C2ECO2).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/$(C2ECO2).test

test-grade2:
	signoff run signoff/$(GRADE2).toml --only lock,design,bench -j 2 --out build/signoff/$(GRADE2).test
	$(MAKE) saturation

# The repaired levels' flows side by side at full size, each with its checks
ci-flow: eco2-sources grade2-sources c2eco2-sources
	$(MAKE) -j 3 --output-sync=recurse ci-eco2 ci-grade2 ci-c2eco2

.PHONY: ci-eco2 ci-grade2 ci-c2eco2

# The four-column level to GDS, with the checks on its layout and netlists and the checks' own cases
ci-eco2: eco2-place
	python3 scripts/check_stage_slack.py --stage placed $(ECO2_DIR)/flow/timing_func.log $(ECO2_DIR)/flow/timing_shift.log
	@$(eco2_make) early
	$(MAKE) eco2
	@$(eco2_make) backend-tests backend-checks
	@$(eco2_make) four-state RTL_COPY=$(ECO2_DIR)/rtl
	@$(eco2_make) four-state-netlist NETLIST=$(ECO2_DIR)/flow/final.v
	$(MAKE) eco2-equivalence
	$(MAKE) formal

# The grade's flow to GDS: floorplan check, early check, routed slack and markers, its own checks and both proofs.
# Its placement is timed with the tree's uncertainty added, a figure to judge by, so the slack check starts at
# the routed stage.
ci-grade2: grade2-place
	@$(grade2_make) early
	$(MAKE) grade2
	@$(grade2_make) backend-checks
	$(MAKE) grade2-equivalence

# The derivative's flow to GDS: floorplan check, early check, routed slack and markers, its own checks and both
# proofs
ci-c2eco2: c2eco2-place
	@$(c2eco2_make) early
	$(MAKE) c2eco2
	@$(c2eco2_make) backend-checks
	$(MAKE) c2eco2-equivalence

# ---------------------------------------------------------------------------
# Back end: clock tree, routing, final database, GDS, hand-off views and their checks
# ---------------------------------------------------------------------------

include tools/backend.mk

.PHONY: cts groute route finish gds views rules-report slvt-share scan-shift backend-checks backend-tests

# Fast and typical corners, cell libraries as the slow ones
corner_cells = $(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
	OA_$(1)_$(2)_nldm_211120.lib.gz SEQ_$(1)_$(2)_nldm_220123.lib SIMPLE_$(1)_$(2)_nldm_211120.lib.gz)
FAST_LIBS := $(call corner_cells,LVT,FF) $(call corner_cells,SLVT,FF) $(KIT_LIB_DIR)/fakeregfile_64x64.lib
TYPICAL_LIBS := $(call corner_cells,LVT,TT) $(call corner_cells,SLVT,TT) $(KIT_LIB_DIR)/fakeregfile_64x64.lib
export FLOW_FAST_LIBS := $(FAST_LIBS)
export FLOW_TYPICAL_LIBS := $(TYPICAL_LIBS)

VIEWS := build/views
export FLOW_VIEWS := $(VIEWS)
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
CORNER_VIEWS := $(foreach corner,slow typical fast,$(VIEWS)/$(TOP)_$(corner).lib)
LAYOUT_SESSION := flow/settings.tcl flow/session.tcl flow/figures.tcl flow/rules.tcl flow/parasitics.tcl \
	constraints/func.sdc constraints/shift.sdc flow/kit.mk tools/tools.mk
CHECK_LAYOUT = openroad -no_init -no_splash -exit

cts: $(BUILD)/cts.odb
route: $(BUILD)/routed.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(VIEWS)/$(TOP).lef $(CORNER_VIEWS)

# Clock tree: trunk and spine by script, trees below the branches, balance, then repair against the tree
CTS_INPUTS := $(BUILD)/placed.odb flow/cts.tcl $(LAYOUT_SESSION)

$(STAMPS)/cts: $(BUILD)/placed.odb FORCE
	@$(call update_stamp,$(CTS_INPUTS),$(FAST_LIBS) $(LAYOUT_DONT_USE) $(CORE_PERIOD_PS))

$(BUILD)/cts.odb: $(STAMPS)/cts
	@echo "clock tree: $(TOP)"
	$(LAYOUT) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }
	@grep -A8 "^Clock tree summary" $(BUILD)/cts.log

# Routing: global route, repair and antennas, then detailed route. groute stops after the global route.
ROUTE_INPUTS := $(BUILD)/cts.odb flow/route.tcl tools/route_hooks.tcl $(LAYOUT_SESSION)

$(STAMPS)/route: $(BUILD)/cts.odb FORCE
	@$(call update_stamp,$(ROUTE_INPUTS),$(FAST_LIBS) $(LAYOUT_DONT_USE) $(CORE_PERIOD_PS))

$(BUILD)/routed.odb: $(STAMPS)/route
	@echo "routing: $(TOP)"
	$(LAYOUT) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }
	@grep -A8 "^Routing summary" $(BUILD)/route.log

groute: $(BUILD)/cts.odb
	@echo "global route: $(TOP)"
	FLOW_GLOBAL_ONLY=1 $(LAYOUT) flow/route.tcl > $(BUILD)/groute.log 2>&1 || { tail -20 $(BUILD)/groute.log; exit 1; }
	@grep -A8 "^Global route summary" $(BUILD)/groute.log

# Final database: fill, DEF, netlist and parasitics
FINISH_INPUTS := $(BUILD)/routed.odb flow/finish.tcl $(LAYOUT_SESSION)

$(STAMPS)/finish: $(BUILD)/routed.odb FORCE
	@$(call update_stamp,$(FINISH_INPUTS),$(FAST_LIBS) $(LAYOUT_DONT_USE) $(CORE_PERIOD_PS))

$(BUILD)/final.odb: $(STAMPS)/finish
	@echo "final database: $(TOP)"
	$(LAYOUT) flow/finish.tcl > $(BUILD)/finish.log 2>&1 || { tail -20 $(BUILD)/finish.log; exit 1; }
	@grep -A8 "^Final summary" $(BUILD)/finish.log

# GDS: the DEF with the kit's cell layouts, the register file left a black box
GDS_INPUTS := $(BUILD)/final.odb flow/gds.py

$(STAMPS)/gds: $(BUILD)/final.odb FORCE
	@$(call update_stamp,$(GDS_INPUTS),$(CELL_GDS))

$(BUILD)/final.gds: $(STAMPS)/gds
	@echo "gds: $(TOP)"
	klayout -zz -r flow/gds.py -rd design=$(TOP) -rd def=$(BUILD)/final.def -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd black_boxes=fakeregfile_64x64 \
		-rd out=$@ > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@grep "^gds:" $(BUILD)/gds.log

# Hand-off views: abstract, netlist, parasitics and constraints in one session, each corner's timing in its own.
# The abstract is then edited to open the reserved tracks and to give the supply straps as pins.
VIEWS_INPUTS := $(BUILD)/final.odb flow/views.tcl scripts/edit_abstract.tcl $(LAYOUT_SESSION)

$(STAMPS)/views: $(BUILD)/final.odb FORCE
	@$(call update_stamp,$(VIEWS_INPUTS),$(FAST_LIBS) $(TYPICAL_LIBS) $(CORE_PERIOD_PS))

$(VIEWS)/$(TOP).lef: $(STAMPS)/views
	@mkdir -p $(VIEWS)
	FLOW_VIEW=abstract $(LAYOUT) flow/views.tcl > $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	$(LAYOUT) scripts/edit_abstract.tcl > $(VIEWS)/edit_abstract.log 2>&1 || { tail -20 $(VIEWS)/edit_abstract.log; exit 1; }
	@grep "^abstract:" $(VIEWS)/edit_abstract.log

$(VIEWS)/$(TOP)_%.lib: $(STAMPS)/views
	@mkdir -p $(VIEWS)
	FLOW_VIEW=$* $(LAYOUT) flow/views.tcl > $(VIEWS)/$*.log 2>&1 || { tail -20 $(VIEWS)/$*.log; exit 1; }

# Views against the routed block: the abstract's pins, obstructions and reserved tracks, then each corner's port
# timing against static timing of the routed netlist with its parasitics
.PHONY: views-check views-tests
PORT_TIMER = $(LAYOUT)
TIMING_CORNERS := slow typical fast

views-check: views
	$(CHECK_LAYOUT) scripts/check_abstract.tcl > $(VIEWS)/abstract_check.log 2>&1 || \
		{ grep -v "^\[INFO" $(VIEWS)/abstract_check.log | tail -40; exit 1; }
	@grep -v "^\[INFO" $(VIEWS)/abstract_check.log
	@mkdir -p $(VIEWS)/port_timing
	for corner in $(TIMING_CORNERS); do \
		TIMING_CORNER=$$corner TIMING_FIGURES=$(VIEWS)/port_timing/block_$$corner.tsv $(PORT_TIMER) scripts/port_timing.tcl \
			> $(VIEWS)/port_timing/block_$$corner.log 2>&1 || { tail -20 $(VIEWS)/port_timing/block_$$corner.log; exit 1; }; \
	done
	python3 scripts/compare_port_timing.py --views $(VIEWS) --top $(TOP) --out $(VIEWS)/port_timing/comparison.txt \
		--figures $(foreach corner,$(TIMING_CORNERS),$(VIEWS)/port_timing/block_$(corner).tsv)

# The view checks on their own cases: each must fail for the reason that its case holds
views-tests: $(BUILD)/final.odb
	@mkdir -p $(VIEWS)/tests
	! ABSTRACT_LEF=tests/cases/abstract_bad.lef ABSTRACT_REPORT=$(VIEWS)/tests/abstract_bad.txt \
		$(CHECK_LAYOUT) scripts/check_abstract.tcl > $(VIEWS)/tests/abstract_bad.log 2>&1
	grep -A3 "^  FAIL  tracks" $(VIEWS)/tests/abstract_bad.txt
	grep -q "^  FAIL  tracks .* closed: 3 of " $(VIEWS)/tests/abstract_bad.txt
	! ABSTRACT_LEF=tests/cases/abstract_bad.lef ABSTRACT_DEF=tests/cases/rules_bad.def ABSTRACT_REPORT=$(VIEWS)/tests/abstract_bad_block.txt \
		$(CHECK_LAYOUT) scripts/check_abstract.tcl > $(VIEWS)/tests/abstract_bad_block.log 2>&1
	grep -A1 "^  FAIL  block_spacing" $(VIEWS)/tests/abstract_bad_block.txt
	grep -q "^  FAIL  block_spacing .* too near: 1$$" $(VIEWS)/tests/abstract_bad_block.txt
	! python3 scripts/compare_port_timing.py --views $(VIEWS) --top $(TOP) --liberty tests/cases/port_timing_bad.lib \
		--figures tests/cases/port_timing_fast.tsv --out $(VIEWS)/tests/port_timing_bad.txt
	test $$(grep -c " FAIL *$$" $(VIEWS)/tests/port_timing_bad.txt) -eq 1
	grep -q "^fast  *clock_to_output  .* FAIL *$$" $(VIEWS)/tests/port_timing_bad.txt
	@echo "view tests: 3 passed, 0 failed"

# Picture of the final layout for the README: cells, macro rows and the clock trunk on M6 and M7
.PHONY: picture
picture: $(BUILD)/final.gds
	python3 scripts/layout_picture.py $(BUILD)/final.def $(BUILD)/layout.png --macro $(word 1,$(notdir $(basename $(MACRO_LEFS)))) \
		$(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

# Worst setup path of each endpoint of the final layout at the slow corner, and their register groups. Give
# CORE_PERIOD_PS to time a layout at another period.
.PHONY: paths
PATHS_SLACK_MAX ?= 80
PATHS_IDEAL ?= 0
paths_name = paths_$(CORE_PERIOD_PS)$(if $(filter 1,$(PATHS_IDEAL)),_ideal)

paths:
	@test -f $(BUILD)/final.odb || { echo "paths: no final database in $(BUILD)"; exit 1; }
	PATHS_DATABASE=$(BUILD)/final.odb PATHS_SPEF=$(BUILD)/final.spef PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) PATHS_IDEAL=$(PATHS_IDEAL) \
		PATHS_OUT=$(BUILD)/$(paths_name).tsv $(LAYOUT) scripts/path_groups.tcl > $(BUILD)/$(paths_name).log 2>&1 || \
		{ tail -20 $(BUILD)/$(paths_name).log; exit 1; }
	python3 scripts/path_summary.py $(BUILD)/$(paths_name).tsv --top 20

# Clock figures of the final layout, each corner alone in its session: insertion delay, skew, the spread of the
# port registers and the macros' lead
.PHONY: clock-report
clock-report: $(BUILD)/final.odb
	@rm -f $(BUILD)/clock_report.txt
	for corner in slow typical fast; do \
		CLOCK_CORNER=$$corner $(LAYOUT) scripts/clock_report.tcl > $(BUILD)/clock_report_$$corner.log 2>&1 || \
			{ tail -20 $(BUILD)/clock_report_$$corner.log; exit 1; }; \
		grep "^clock " $(BUILD)/clock_report_$$corner.log >> $(BUILD)/clock_report.txt || exit 1; \
	done
	@cat $(BUILD)/clock_report.txt

# Checks of the final layout and netlist: the manufacturability rules, the SLVT share and a scan shift
rules-report: $(BUILD)/final.odb
	$(CHECK_LAYOUT) scripts/rules_report.tcl

slvt-share: $(BUILD)/final.odb
	$(CHECK_LAYOUT) scripts/slvt_share.tcl

scan-shift: $(BUILD)/final.odb
	python3 scripts/scan_shift.py $(BUILD)/final.v --work $(BUILD)/scan_shift \
		--cell-models $(PLATFORM_DIR)/verilog/stdcell --simulator '$(SIMULATE_SCAN)'

backend-checks: rules-report slvt-share scan-shift

# The checks on their own cases: each must pass the good one and fail the bad one for the reason it holds
backend-tests:
	@mkdir -p build/tests
	RULES_DEF=tests/cases/rules_good.def RULES_REPORT=build/tests/rules_good.txt $(CHECK_LAYOUT) scripts/rules_report.tcl
	! RULES_DEF=tests/cases/rules_bad.def RULES_REPORT=build/tests/rules_bad.txt $(CHECK_LAYOUT) scripts/rules_report.tcl
	test $$(grep -c "^  FAIL  \(tracks\|clock_layers\|padding\) " build/tests/rules_bad.txt) -eq 3
	! RULES_DEF=tests/cases/rules_clearance.def RULES_REPORT=build/tests/rules_clearance.txt $(CHECK_LAYOUT) scripts/rules_report.tcl
	grep -q "^  FAIL  tracks .*: 2 " build/tests/rules_clearance.txt
	test $$(grep -c "^  FAIL  " build/tests/rules_clearance.txt) -eq 1
	python3 scripts/scan_shift.py tests/cases/scan_chains_good.v --work build/tests/scan_good \
		--cell-models $(PLATFORM_DIR)/verilog/stdcell --simulator '$(SIMULATE_SCAN)'
	python3 scripts/scan_shift.py tests/cases/scan_chains_cut.v --work build/tests/scan_cut \
		--cell-models $(PLATFORM_DIR)/verilog/stdcell --simulator '$(SIMULATE_SCAN)' > build/tests/scan_cut.txt; \
		status=$$?; cat build/tests/scan_cut.txt; test $$status -ne 0
	grep -q "^scan shift: FAIL (chain 7)$$" build/tests/scan_cut.txt
	@echo "backend tests: 5 passed, 0 failed"

# ---------------------------------------------------------------------------
# Sign-off: every repaired level from a clean checkout to GDS, the command and the project's own checks, three
# levels side by side, then the checks' own cases and the statistics proof
# ---------------------------------------------------------------------------

.PHONY: signoff

signoff:
	$(MAKE) -j 3 --output-sync=recurse eco2-signoff grade2-signoff c2eco2-signoff
	@$(eco2_make) backend-tests views-tests
	$(MAKE) formal

# ---------------------------------------------------------------------------
# Sources of release 1.1: patched copies of the RTL, bench and design description. The ECO that laid it out on
# the routed 1.0 database (flow/eco.tcl, scripts/eco_cone.py and the hooks of its stage) is not part of this
# build; it runs at commit 4440dd8 (make eco).
# ---------------------------------------------------------------------------

ECO := fte_eco1
ECO_DIR := build/$(ECO)
ECO_PATCHES := $(addprefix eco/$(ECO)_,rtl.patch tb.patch design.patch)

.PHONY: eco-sources

$(ECO_DIR)/inputs/sources: FORCE
	@$(call update_stamp,$(sort $(RTL) $(shell find tb -type f)) design.json $(ECO_PATCHES),$(ECO))

$(ECO_DIR)/design.json: $(ECO_DIR)/inputs/sources
	@echo "ECO sources: $(ECO)"
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/design.json
	cp -r rtl tb design.json $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_DIR) < $$patch || exit 1; done

eco-sources: $(ECO_DIR)/design.json

# ---------------------------------------------------------------------------
# Speed grade fte_1600: the release 1.1 function from synthesis at 625.0 ps, in the outline and pins of fte, on
# the same scripts. Its design description is the ECO's with the grade's clock.
# ---------------------------------------------------------------------------

GRADE := fte_1600
GRADE_PERIOD_PS := 625.0
GRADE_DIR := build/$(GRADE)

grade_make = $(MAKE) --no-print-directory LEVEL=$(GRADE) CORE_PERIOD_PS=$(GRADE_PERIOD_PS) DESIGN=$(GRADE_DIR)/design.json \
	BUILD=$(GRADE_DIR)/flow VIEWS=$(GRADE_DIR)/views VERIF=$(GRADE_DIR)/verif

.PHONY: grade-sources grade-synth grade-place grade-groute grade grade-views grade-checks grade-equivalence grade-signoff

$(GRADE_DIR)/inputs/design: $(ECO_DIR)/design.json FORCE
	@$(call update_stamp,$(ECO_DIR)/design.json,$(GRADE_PERIOD_PS))

$(GRADE_DIR)/design.json: $(GRADE_DIR)/inputs/design
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["clocks"][0].update(period_ns=float(sys.argv[3]) / 1000, target_ns=float(sys.argv[3]) / 1000); \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_DIR)/design.json $@ $(GRADE_PERIOD_PS)

grade-sources: $(GRADE_DIR)/design.json

grade-synth: grade-sources
	@$(grade_make) synth

# Placement with its timing and floorplan check, and global route, for judging an attempt before routing
grade-place: grade-sources
	@$(grade_make) place check-floorplan

grade-groute: grade-place
	@$(grade_make) groute

# The grade's layout to GDS, failing like the base flow on slack, markers or unrouted nets
grade: grade-sources
	@$(grade_make) gds
	python3 scripts/check_stage_slack.py --stage routed $(GRADE_DIR)/flow/route.log $(GRADE_DIR)/flow/finish.log

grade-views: grade
	@$(grade_make) views views-check

# The project's own checks on the grade's layout: rules, SLVT share, scan shift, clock figures, four-state reset
grade-checks: grade
	@$(grade_make) backend-checks clock-report
	@$(grade_make) four-state RTL_COPY=$(ECO_DIR)/rtl
	@$(grade_make) four-state-netlist NETLIST=$(GRADE_DIR)/flow/final.v

# The grade's synthesis against the patched RTL, then its routed netlist against its synthesis
grade-equivalence: grade
	@$(grade_make) equivalence NETLIST=$(GRADE_DIR)/flow/final.v

grade-signoff: grade
	signoff run signoff/$(GRADE).toml -j 8 --out build/signoff/$(GRADE)
	@$(grade_make) check-floorplan
	$(MAKE) grade-views grade-checks grade-equivalence

# ---------------------------------------------------------------------------
# Derivative fte_c2: the release 1.1 function at two test columns with the overflow path, from synthesis, in an
# outline of its own with the ports, pin sides and pin order of fte. Its sources are the ECO's patched copies
# with the derivative's patches applied.
# ---------------------------------------------------------------------------

C2 := fte_c2
C2_DIR := build/$(C2)
C2_PATCHES := $(sort $(wildcard derivative/$(C2)_*.patch))

c2_make = $(MAKE) --no-print-directory LEVEL=$(C2) DESIGN=$(C2_DIR)/design.json BUILD=$(C2_DIR)/flow VIEWS=$(C2_DIR)/views VERIF=$(C2_DIR)/verif

.PHONY: c2-sources c2-synth c2-place c2-groute c2 c2-views c2-checks c2-equivalence c2-signoff

# The copy's inputs are those of the ECO's copy and the derivative's patches
$(C2_DIR)/inputs/sources: FORCE
	@$(call update_stamp,$(sort $(RTL) $(shell find tb -type f)) design.json $(ECO_PATCHES) $(C2_PATCHES),$(C2))

# Point the copy's design description at the copy's own files once the patches are in, since it comes from the
# ECO's description
$(C2_DIR)/design.json: $(C2_DIR)/inputs/sources $(ECO_DIR)/design.json
	@echo "derivative sources: $(C2)"
	rm -rf $(C2_DIR)/rtl $(C2_DIR)/tb $(C2_DIR)/design.json
	cp -r $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/design.json $(C2_DIR)/
	for patch in $(C2_PATCHES); do patch -p1 -s -d $(C2_DIR) < $$patch || exit 1; done
	sed -i 's#"$(ECO_DIR)/#"$(C2_DIR)/#g' $(C2_DIR)/design.json

c2-sources: $(C2_DIR)/design.json

c2-synth: c2-sources
	@$(c2_make) synth

# Placement with its timing and floorplan check, and global route, for judging the floorplan before routing
c2-place: c2-sources
	@$(c2_make) place check-floorplan

c2-groute: c2-place
	@$(c2_make) groute

# The derivative's layout to GDS, failing on routed slack, router markers or unrouted nets that signoff/pending
# does not list under the stage c2_routed
c2: c2-sources
	@$(c2_make) gds
	python3 scripts/check_stage_slack.py --stage c2_routed $(C2_DIR)/flow/route.log $(C2_DIR)/flow/finish.log

c2-views: c2
	@$(c2_make) views views-check

# The project's own checks on the derivative's layout: rules, SLVT share, scan shift, clock figures, four-state reset
c2-checks: c2
	@$(c2_make) backend-checks clock-report
	@$(c2_make) four-state RTL_COPY=$(C2_DIR)/rtl
	@$(c2_make) four-state-netlist NETLIST=$(C2_DIR)/flow/final.v

# The derivative's synthesis against its patched RTL, then its routed netlist against its synthesis
c2-equivalence: c2
	@$(c2_make) equivalence NETLIST=$(C2_DIR)/flow/final.v

c2-signoff: c2
	signoff run signoff/$(C2).toml -j 8 --out build/signoff/$(C2)
	@$(c2_make) check-floorplan
	$(MAKE) c2-views c2-checks c2-equivalence

# ---------------------------------------------------------------------------
# Repaired levels: the checker counts every data block after the first, and at two columns a dropped lane is replaced
# only while its client's generator is in force. Each repaired level is laid out from synthesis in the outline,
# pins and scripts of the level that it repairs.
# ---------------------------------------------------------------------------

ECO2 := fte_eco2
ECO2_DIR := build/$(ECO2)
ECO2_PATCHES := $(sort $(wildcard eco/$(ECO2)_*.patch))
GRADE2 := fte_1600_eco2
GRADE2_DIR := build/$(GRADE2)
C2ECO2 := fte_c2_eco2
C2ECO2_DIR := build/$(C2ECO2)
C2ECO2_PATCHES := $(sort $(wildcard eco/$(C2ECO2)_*.patch))

# The four-column function: release 1.1's copy with the repair
$(ECO2_DIR)/inputs/sources: FORCE
	@$(call update_stamp,$(sort $(RTL) $(shell find tb -type f)) design.json $(ECO_PATCHES) $(ECO2_PATCHES),$(ECO2))

$(ECO2_DIR)/design.json: $(ECO2_DIR)/inputs/sources $(ECO_DIR)/design.json
	@echo "repaired sources: $(ECO2)"
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $(ECO2_DIR)/design.json
	cp -r $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/design.json $(ECO2_DIR)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_DIR) < $$patch || exit 1; done
	sed -i 's#"$(ECO_DIR)/#"$(ECO2_DIR)/#g' $(ECO2_DIR)/design.json

# The grade: the same sources with the grade's clock
$(GRADE2_DIR)/inputs/design: $(ECO2_DIR)/design.json FORCE
	@$(call update_stamp,$(ECO2_DIR)/design.json,$(GRADE_PERIOD_PS))

$(GRADE2_DIR)/design.json: $(GRADE2_DIR)/inputs/design
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["clocks"][0].update(period_ns=float(sys.argv[3]) / 1000, target_ns=float(sys.argv[3]) / 1000); \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO2_DIR)/design.json $@ $(GRADE_PERIOD_PS)

# The derivative: release 1.3's copy with the repair
$(C2ECO2_DIR)/inputs/sources: FORCE
	@$(call update_stamp,$(sort $(RTL) $(shell find tb -type f)) design.json $(ECO_PATCHES) $(C2_PATCHES) $(C2ECO2_PATCHES),$(C2ECO2))

$(C2ECO2_DIR)/design.json: $(C2ECO2_DIR)/inputs/sources $(C2_DIR)/design.json
	@echo "repaired sources: $(C2ECO2)"
	rm -rf $(C2ECO2_DIR)/rtl $(C2ECO2_DIR)/tb $(C2ECO2_DIR)/design.json
	cp -r $(C2_DIR)/rtl $(C2_DIR)/tb $(C2_DIR)/design.json $(C2ECO2_DIR)/
	for patch in $(C2ECO2_PATCHES); do patch -p1 -s -d $(C2ECO2_DIR) < $$patch || exit 1; done
	sed -i 's#"$(C2_DIR)/#"$(C2ECO2_DIR)/#g' $(C2ECO2_DIR)/design.json

# Targets of one repaired level: prefix, level, stage key of signoff/pending, clock period in ps, RTL folder
define repaired_level
$(1)_make = $$(MAKE) --no-print-directory LEVEL=$(2) CORE_PERIOD_PS=$(4) DESIGN=build/$(2)/design.json \
	BUILD=build/$(2)/flow VIEWS=build/$(2)/views VERIF=build/$(2)/verif

.PHONY: $(1)-sources $(1)-synth $(1)-place $(1)-groute $(1) $(1)-views $(1)-checks $(1)-equivalence $(1)-picture $(1)-signoff

$(1)-sources: build/$(2)/design.json

$(1)-synth: $(1)-sources
	@$$($(1)_make) synth

# Placement with its timing and floorplan check, and global route, for judging an attempt before routing
$(1)-place: $(1)-sources
	@$$($(1)_make) place check-floorplan

$(1)-groute: $(1)-place
	@$$($(1)_make) groute

# The layout to GDS, failing on routed slack, router markers or unrouted nets that signoff/pending does not list
$(1): $(1)-sources
	@$$($(1)_make) gds
	python3 scripts/check_stage_slack.py --stage $(3) build/$(2)/flow/route.log build/$(2)/flow/finish.log

$(1)-views: $(1)
	@$$($(1)_make) views views-check

# The project's own checks on the layout: rules, SLVT share, scan shift, clock figures, four-state reset
$(1)-checks: $(1)
	@$$($(1)_make) backend-checks clock-report
	@$$($(1)_make) four-state RTL_COPY=$(5)
	@$$($(1)_make) four-state-netlist NETLIST=build/$(2)/flow/final.v

# The synthesis against the patched RTL, then the routed netlist against the synthesis
$(1)-equivalence: $(1)
	@$$($(1)_make) equivalence NETLIST=build/$(2)/flow/final.v

# The layout picture, drawn from the level's own final DEF at its own period
$(1)-picture: $(1)
	@$$($(1)_make) picture

# The command first, then the project's checks
$(1)-signoff: $(1)
	signoff run signoff/$(2).toml -j 4 --out build/signoff/$(2)
	@$$($(1)_make) check-floorplan
	$$(MAKE) $(1)-views $(1)-checks $(1)-equivalence
endef

$(eval $(call repaired_level,eco2,$(ECO2),routed,689.65,$(ECO2_DIR)/rtl))
$(eval $(call repaired_level,grade2,$(GRADE2),routed,$(GRADE_PERIOD_PS),$(ECO2_DIR)/rtl))
$(eval $(call repaired_level,c2eco2,$(C2ECO2),c2_routed,689.65,$(C2ECO2_DIR)/rtl))

# ---------------------------------------------------------------------------
# Statistics saturation: the saturation bench on the sources of every level, and on copies whose counters wrap or
# saturate one count early, which it must catch
# ---------------------------------------------------------------------------

SATURATION := build/saturation
SATURATION_CI_RUNS := bit_errors,errored_blocks
SATURATION_ALL_RUNS := bit_errors,errored_blocks,data_blocks
SATURATION_LEVELS := $(ECO2) $(GRADE2) $(C2ECO2)
saturation_design = build/$(1)/design.json
saturation_runs = python3 scripts/saturation_runs.py --build '$(SATURATION_BUILD)' --label $(1) --design $(2) --tests $(3) \
	--out $(SATURATION)/$(4) --jobs $(5)

# Runs of each changed copy: a column counter's copy runs its counter's test, a read sum's copy every test
SATURATION_VARIANTS := column_wrap_bit_errors column_wrap_errored column_wrap_data column_early_bit_errors \
	column_early_errored column_early_data sum_wrap sum_early
saturation_variant_tests = $(if $(filter sum_%,$(1)),bit_errors$(comma)errored_blocks$(comma)data_blocks,$(if \
	$(filter %_bit_errors,$(1)),bit_errors,$(if $(filter %_errored,$(1)),errored_blocks,data_blocks)))
comma := ,

.PHONY: saturation saturation-long saturation-faults

# The runs that fit CI on every level, three levels side by side, then the bit-error run on the four-column level's
# copies whose column counter or read sum wraps
saturation: eco2-sources grade2-sources c2eco2-sources
	@rm -rf $(SATURATION)/short
	@$(MAKE) -j 4 --no-print-directory --output-sync=target $(addprefix saturation-short-,$(SATURATION_LEVELS))
	python3 scripts/saturation_variants.py --rtl-dir $(ECO2_DIR)/rtl --out $(SATURATION)/short/variants column_wrap_bit_errors sum_wrap
	@$(call saturation_runs,$(ECO2)-column_wrap_bit_errors,$(ECO2_DIR)/design.json,bit_errors,short/$(ECO2)-column_wrap_bit_errors,1) \
		--rtl-dir $(SATURATION)/short/variants/column_wrap_bit_errors --expect-fail
	@$(call saturation_runs,$(ECO2)-sum_wrap,$(ECO2_DIR)/design.json,bit_errors,short/$(ECO2)-sum_wrap,1) \
		--rtl-dir $(SATURATION)/short/variants/sum_wrap --expect-fail

saturation-short-%:
	@$(call saturation_runs,$*,$(call saturation_design,$*),$(SATURATION_CI_RUNS),short/$*,1)

# Every run on every level, three levels with two runs each side by side; outside CI
saturation-long: eco2-sources grade2-sources c2eco2-sources
	@rm -rf $(SATURATION)/long
	$(MAKE) -j 4 --output-sync=target $(addprefix saturation-long-,$(SATURATION_LEVELS))

saturation-long-%:
	@$(call saturation_runs,$*,$(call saturation_design,$*),$(SATURATION_ALL_RUNS),long/$*,2)

# Every changed copy of the four-column level and of the derivative, three copies at a time; outside CI
saturation-faults: eco2-sources c2eco2-sources
	@rm -rf $(SATURATION)/faults
	python3 scripts/saturation_variants.py --rtl-dir $(ECO2_DIR)/rtl --out $(SATURATION)/faults/variants/$(ECO2)
	python3 scripts/saturation_variants.py --rtl-dir $(C2ECO2_DIR)/rtl --out $(SATURATION)/faults/variants/$(C2ECO2)
	$(MAKE) -j 3 --output-sync=target $(foreach level,$(ECO2) $(C2ECO2),$(addprefix saturation-fault-$(level)-,$(SATURATION_VARIANTS)))

saturation-fault-$(ECO2)-%:
	@$(call saturation_runs,$(ECO2)-$*,$(ECO2_DIR)/design.json,$(call saturation_variant_tests,$*),faults/$(ECO2)-$*,3) \
		--rtl-dir $(SATURATION)/faults/variants/$(ECO2)/$* --expect-fail

saturation-fault-$(C2ECO2)-%:
	@$(call saturation_runs,$(C2ECO2)-$*,$(C2ECO2_DIR)/design.json,$(call saturation_variant_tests,$*),faults/$(C2ECO2)-$*,3) \
		--rtl-dir $(SATURATION)/faults/variants/$(C2ECO2)/$* --expect-fail
