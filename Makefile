TOP := brx
BUILD := build

# levels: brx with two lanes, and the derivative brx_l3 with three, from the same sources
# (make l3-TARGET builds TARGET for the derivative)
LEVEL ?= brx
ifeq ($(LEVEL),brx)
LANES := 2
LEVEL_BUILD := $(BUILD)
FLOW_SETTINGS := flow/settings.tcl
GATE_CLONES := 0
else ifeq ($(LEVEL),brx_l3)
LANES := 3
LEVEL_BUILD := $(BUILD)/l3
FLOW_SETTINGS := flow/settings_l3.tcl
GATE_CLONES := 1
else
$(error LEVEL must be brx or brx_l3)
endif

# the level's sign-off configuration, its whole run's folder, and the own scripts' reports
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
FINAL_SIGNOFF := $(BUILD)/signoff/$(LEVEL)
OWN_OUT ?= $(LEVEL_BUILD)/own
SIM_DEFINES := -DBRX_LANES=$(LANES)

SYNTH_DIR := $(LEVEL_BUILD)/synth
LAYOUT_DIR := $(LEVEL_BUILD)/layout
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
FUNC_SDC := constraints/brx_func.sdc
FLOW_COMMON := flow/common.tcl $(sort flow/settings.tcl $(FLOW_SETTINGS)) $(FUNC_SDC)

export LAYOUT_DIR SYNTH_NETLIST FLOW_SETTINGS SIM_DEFINES

l3-%:
	$(MAKE) LEVEL=brx_l3 $*

# release 1.1: patched copies of the RTL and bench, and the ECO on brx's final database
ECO_DIR := $(BUILD)/eco
ECO_SOURCE_DIR := $(ECO_DIR)/src
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_CONES := $(ECO_DIR)/cones.txt
ECO_CONES_JSON := $(ECO_DIR)/cones.json
ECO_FINAL_DEF := $(ECO_LAYOUT_DIR)/$(TOP)_final.def
ECO_FINAL_NETLIST := $(ECO_LAYOUT_DIR)/$(TOP)_final.v
ECO_FINAL_GDS := $(ECO_LAYOUT_DIR)/$(TOP).gds
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN_FILES = $(patsubst rtl/%,$(ECO_SOURCE_DIR)/rtl/%,$(DESIGN_FILES))

.PHONY: all synth floorplan scan_swap power_grid global_place scan_stitch detail_place place ci-flow check-floorplan equiv channel-nets clean-flow
.DELETE_ON_ERROR:

all: place

include tools/tools.mk
include tools/sim.mk
include tools/own.mk
include tools/bist.mk
include model/model.mk
include protocol/model.mk

# content stamps: a stage's stamp is rewritten only when the content of its inputs changes,
# so a stage reruns on changed content and not on newer dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: design.json $(DESIGN_FILES) $(FUNC_SDC) $(SYNTHESIS_SCRIPT) FORCE
	$(call stamp,LANES=$(LANES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(SYNTHESIZE)

# layout stages, each saving its database
floorplan: $(LAYOUT_DIR)/floorplan.odb
scan_swap: $(LAYOUT_DIR)/scan_swap.odb
power_grid: $(LAYOUT_DIR)/power_grid.odb
global_place: $(LAYOUT_DIR)/global_place.odb
scan_stitch: $(LAYOUT_DIR)/scan_stitch.odb
detail_place: $(LAYOUT_DIR)/detail_place.odb
place: detail_place

$(LAYOUT_DIR)/floorplan.sha: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(LAYOUT_DIR)/scan_swap.sha: $(LAYOUT_DIR)/floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(LAYOUT_DIR)/power_grid.sha: $(LAYOUT_DIR)/scan_swap.odb flow/power_grid.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(LAYOUT_DIR)/global_place.sha: $(LAYOUT_DIR)/power_grid.odb flow/global_place.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(LAYOUT_DIR)/scan_stitch.sha: $(LAYOUT_DIR)/global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(LAYOUT_DIR)/detail_place.sha: $(LAYOUT_DIR)/scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(LAYOUT_DIR)/%.odb: $(LAYOUT_DIR)/%.sha
	$(call run_layout,$*)

$(LAYOUT_DIR)/scan_stitch.def $(LAYOUT_DIR)/scan_stitch.v: $(LAYOUT_DIR)/scan_stitch.odb
	@test -s $@

# the stitched netlist before the clock gates are cloned, where the flow clones them
$(LAYOUT_DIR)/scan_stitch_unclone.v: $(LAYOUT_DIR)/scan_stitch.odb
	@test -s $@

# the checks that CI runs on the flow through global placement
ci-flow: $(LAYOUT_DIR)/scan_stitch.def $(LAYOUT_DIR)/scan_stitch.v

check-floorplan: $(LAYOUT_DIR)/scan_stitch.def
	python3 scripts/check_floorplan.py $< --settings $(FLOW_SETTINGS) --signoff signoff/$(LEVEL).toml

equiv: $(EQUIV_RESULT)

# nets across each channel's east mouth after global routing, with the units that they touch
channel-nets: $(LAYOUT_DIR)/global_route.odb
	CHANNEL_DB=$< CHANNEL_MASTER=$(BANK_MASTER) $(OWN_LAYOUT) scripts/channel_nets.tcl > $(LAYOUT_DIR)/channel_nets.log 2>&1; \
		status=$$?; grep '^channel_nets:' $(LAYOUT_DIR)/channel_nets.log; exit $$status

BANK_MASTER := RM_IHPSG13_1P_512x64_c2_bm_bist

clean-flow:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQUIV_DIR)

# layout picture of the placed block
PICTURE := $(LAYOUT_DIR)/placed.png

picture: $(PICTURE)

$(PICTURE): $(LAYOUT_DIR)/detail_place.def scripts/layout_picture.tcl
	DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

# sign-off groups that CI runs on every landing
SIGNOFF_CI_ONLY := lock,design,bench,mutants,coverage
SIGNOFF_CI_L3_ONLY := lock,design,bench

signoff-ci:
	signoff run signoff/brx.toml --only $(SIGNOFF_CI_ONLY) --out build/signoff/ci

signoff-ci-l3:
	signoff run signoff/brx_l3.toml --only $(SIGNOFF_CI_L3_ONLY) --out build/signoff/ci_l3

ci-flow-brx ci-flow-brx_l3: ci-flow-%:
	flow/ci_flow.sh $*

# the test command: vectors against the model, then side by side the release 1.1 bench runs on the patched
# copies, the bench and its checks at both levels, and each level's flow checks
CI_JOBS := eco-sim signoff-ci signoff-ci-l3 ci-flow-brx ci-flow-brx_l3

ci: tools-check
	$(MAKE) cases-check
	$(MAKE) -j $(words $(CI_JOBS)) --output-sync=target $(CI_JOBS)

.PHONY: picture signoff-ci signoff-ci-l3 ci-flow-brx ci-flow-brx_l3 ci tools-check

# reset-domain crossings in the RTL at the level's lane count, and the check's own cases, which CI runs
RESET_CROSSINGS_DIR := $(LEVEL_BUILD)/reset_crossings
RESET_CROSSINGS_DESIGN ?= $(if $(filter brx,$(LEVEL)),design.json,design_l3.json)

reset-crossings:
	python3 scripts/reset_crossings.py --design $(RESET_CROSSINGS_DESIGN) --define BRX_LANES=$(LANES) \
		--out $(RESET_CROSSINGS_DIR)

reset-crossings-selftest:
	python3 scripts/reset_crossings.py --selftest tests/cases/reset_crossings --out $(BUILD)/reset_crossings_selftest

CI_JOBS += reset-crossings-selftest reset-crossings l3-reset-crossings

.PHONY: reset-crossings reset-crossings-selftest

# clock tree, routing and finish, on both corners
ROUTE_COMMON := $(FLOW_COMMON) flow/corners.tcl
FINAL_DEF := $(LAYOUT_DIR)/$(TOP)_final.def
FINAL_NETLIST := $(LAYOUT_DIR)/$(TOP)_final.v
FINAL_GDS := $(LAYOUT_DIR)/$(TOP).gds

cts: $(LAYOUT_DIR)/cts.odb
global_route: $(LAYOUT_DIR)/global_route.odb
detail_route: $(LAYOUT_DIR)/detail_route.odb
finish: $(LAYOUT_DIR)/finish.odb
eco: $(LAYOUT_DIR)/eco.odb
gds: $(FINAL_GDS)
layout: $(FINAL_DEF) $(FINAL_GDS)

$(LAYOUT_DIR)/cts.sha: $(LAYOUT_DIR)/detail_place.odb flow/cts.tcl $(ROUTE_COMMON) FORCE
	$(call stamp)
$(LAYOUT_DIR)/global_route.sha: $(LAYOUT_DIR)/cts.odb flow/global_route.tcl $(ROUTE_COMMON) FORCE
	$(call stamp)
$(LAYOUT_DIR)/detail_route.sha: $(LAYOUT_DIR)/global_route.odb flow/detail_route.tcl $(ROUTE_COMMON) FORCE
	$(call stamp)
$(LAYOUT_DIR)/finish.sha: $(LAYOUT_DIR)/detail_route.odb flow/finish.tcl $(ROUTE_COMMON) FORCE
	$(call stamp)
$(LAYOUT_DIR)/eco.sha: $(LAYOUT_DIR)/finish.odb flow/eco.tcl $(ROUTE_COMMON) FORCE
	$(call stamp)

# the last repair, on sign-off's own parasitics of the routed layout
ECO_PARASITICS := $(LEVEL_BUILD)/signoff/eco_parasitics
$(LAYOUT_DIR)/signoff_eco.sha: $(LAYOUT_DIR)/eco.odb flow/signoff_eco.tcl $(ROUTE_COMMON) $(SIGNOFF_CONFIG) FORCE
	$(call stamp)
$(LAYOUT_DIR)/signoff_eco.odb: export SIGNOFF_PARASITICS = $(ECO_PARASITICS)/parasitics
$(LAYOUT_DIR)/signoff_eco.odb: $(LAYOUT_DIR)/signoff_eco.sha
	cp $(LAYOUT_DIR)/eco.def $(FINAL_DEF)
	cp $(LAYOUT_DIR)/eco.v $(FINAL_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(ECO_PARASITICS) > $(LAYOUT_DIR)/eco_parasitics.log 2>&1 \
		|| { tail -5 $(LAYOUT_DIR)/eco_parasitics.log; exit 1; }
	$(call run_layout,signoff_eco)

signoff_eco: $(LAYOUT_DIR)/signoff_eco.odb

$(FINAL_DEF) $(FINAL_NETLIST): $(LAYOUT_DIR)/signoff_eco.odb
	@test -s $@

# the merged layout, streamed from the final DEF with the cells' and macros' own drawings
$(FINAL_GDS): $(FINAL_DEF) scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $(TOP) $< $@

# hand-off views: LEF, netlist and constraints by mode, and Liberty and SPEF for each corner
VIEWS_DIR := $(LAYOUT_DIR)/views
VIEW_STAMPS := $(foreach corner,slow typ fast,$(VIEWS_DIR)/timing_$(corner).done) \
	$(foreach mode,func shift,$(VIEWS_DIR)/design_$(mode).done)

views: $(VIEW_STAMPS)

$(VIEWS_DIR)/%.done: $(LAYOUT_DIR)/signoff_eco.odb flow/views.tcl $(ROUTE_COMMON) constraints/brx_shift.sdc
	$(call run_views,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))
	@touch $@

# layout picture of the routed block
ROUTED_PICTURE := $(LAYOUT_DIR)/routed.png

routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(FINAL_DEF) scripts/layout_picture.tcl
	DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1

.PHONY: cts global_route detail_route finish eco signoff_eco gds layout views routed-picture

# the project's own sign-off scripts, outside CI, on the level's final layout and its whole sign-off run
OWN_CHECKS := own-ir own-power-units own-scan own-reset own-clocks own-outline own-bist views-check

own-checks: $(OWN_CHECKS)

own-ir:
	python3 scripts/ir_density.py $(FINAL_SIGNOFF) --config $(SIGNOFF_CONFIG) --def $(FINAL_DEF) --out $(OWN_OUT)/ir

# power over the storm window by unit, which must add up to the run's own figure
own-power-units:
	@mkdir -p $(OWN_OUT)
	python3 scripts/power_units.py $(FINAL_SIGNOFF)/power/instances.tsv $(FINAL_SIGNOFF)/report.json \
		--label $(LEVEL) > $(OWN_OUT)/power_units.csv
	@cat $(OWN_OUT)/power_units.csv

# where the power over the storm window goes: by unit and kind, macro accesses, clock tree parts and gate duties,
# repair buffers by cause, unit and region, and the nets of highest switching power (run 50); not a check
own-power-analysis:
	@mkdir -p $(OWN_OUT)
	python3 scripts/power_analysis.py $(FINAL_SIGNOFF) --synth $(SYNTH_NETLIST) --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) \
		> $(OWN_OUT)/power_analysis.txt

own-scan:
	SCAN_OUT=$(OWN_OUT)/scan scripts/scan_flush.sh $(FINAL_NETLIST) $(LAYOUT_DIR)/scan_chains.txt

own-reset:
	RESET_X_OUT=$(OWN_OUT)/reset scripts/reset_x.sh $(FINAL_NETLIST)

# both corners run, and either one's miss fails the target
own-clocks:
	status=0; \
	for corner in slow fast; do \
		CLOCK_OUT=$(OWN_OUT)/clocks CLOCK_DEF=$(FINAL_DEF) CLOCK_CORNER=$$corner \
			CLOCK_SPEF=$$(ls $(FINAL_SIGNOFF)/parasitics/*$$corner*.spef | head -1) \
			$(OWN_LAYOUT) scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

own-outline:
	python3 scripts/outline_check.py $(FINAL_DEF)

# everything from a clean checkout to GDS, then the sign-off command and the own scripts: brx, the ECO
# level brx_eco of release 1.1, and the derivative brx_l3 of release 1.2
SIGNOFF_ARGS ?=

# one level's layout, views, sign-off run and own scripts
signoff-level: layout views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# a failing level or own script does not stop the other levels; make fails at the end if any did
signoff:
	status=0; \
	$(MAKE) LEVEL=brx signoff-level SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) LEVEL=brx signoff-eco SIGNOFF_ECO_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) LEVEL=brx_l3 signoff-level SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	exit $$status

.PHONY: own-checks $(OWN_CHECKS) own-power-analysis signoff signoff-level

# hand-off views: the abstract held to the layout, each timing view read back, and the copies that are committed

VIEW_CORNERS := slow typ fast
COMMITTED_VIEWS_DIR := views

views-check: views-check-lef $(addprefix views-check-,$(VIEW_CORNERS))

views-check-lef: views
	python3 scripts/check_lef.py $(VIEWS_DIR)/$(TOP).lef $(FINAL_DEF) --settings $(FLOW_SETTINGS)

$(addprefix views-check-,$(VIEW_CORNERS)): views-check-%: views
	@mkdir -p $(OWN_OUT)/liberty
	LIBERTY=$(VIEWS_DIR)/$(TOP)_$*.lib LIBERTY_CORNER=$* LIBERTY_NETLIST=$(VIEWS_DIR)/$(TOP).v LIBERTY_OUT=$(OWN_OUT)/liberty \
		$(OWN_LAYOUT) scripts/check_liberty.tcl > $(OWN_OUT)/liberty/$*.log 2>&1; \
		status=$$?; grep '^check_liberty:' $(OWN_OUT)/liberty/$*.log; exit $$status

views-commit: views-check
	mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $(VIEWS_DIR)/$(TOP).lef $(COMMITTED_VIEWS_DIR)/$(LEVEL).lef
	for corner in $(VIEW_CORNERS); do cp $(VIEWS_DIR)/$(TOP)_$$corner.lib $(COMMITTED_VIEWS_DIR)/$(LEVEL)_$$corner.lib || exit 1; done

# the pin table of the integration notes, from the final DEF, one table for each level
PIN_TABLE_MARKER := $(if $(filter brx,$(LEVEL)),pin table,l3 pin table)

pin-table: $(FINAL_DEF)
	python3 scripts/pin_table.py $(FINAL_DEF) --update doc/integration.rst --marker "$(PIN_TABLE_MARKER)"

# the worst setup and hold paths over every mode and corner of the last sign-off run, with the worst slew and load items
worst-paths:
	python3 scripts/worst_paths.py $(FINAL_SIGNOFF)/timing

# memory BIST on the final netlist, clean and with one stuck cell in each macro
own-bist:
	BIST_OUT=$(OWN_OUT)/bist scripts/bist_netlist.sh $(FINAL_NETLIST) tests/bist/faults.txt

.PHONY: views-check views-check-lef $(addprefix views-check-,$(VIEW_CORNERS)) views-commit pin-table worst-paths own-bist

# release 1.1: the patches applied to copies of rtl/ and tb/, synthesis of the copy, the registers
# whose cones changed, the ECO stage on brx's final database, GDS and equivalence
eco-source: $(ECO_SOURCE_DIR)/done

$(ECO_DIR)/source.sha: $(wildcard rtl/*.sv) tb/brx_tb.sv $(wildcard model/*.py) $(ECO_PATCHES) FORCE
	$(call stamp)

$(ECO_SOURCE_DIR)/done: $(ECO_DIR)/source.sha
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl tb model $(ECO_SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SOURCE_DIR) eco/bench_runs.txt > $(ECO_DIR)/design.json
	touch $@

# the bench's vectors with the eco scenario of the patched model added
$(ECO_DIR)/cases/done: $(ECO_SOURCE_DIR)/done tests/cases
	rm -rf $(ECO_DIR)/cases
	cp -r tests/cases $(ECO_DIR)/cases
	$(MODEL_PYTHON) $(ECO_SOURCE_DIR)/model/gen_cases.py --quiet --only eco --out $(ECO_DIR)/cases
	touch $@

eco-sim: eco-sim-eco eco-sim4-search_x

$(ECO_DIR)/synth.sha: $(ECO_SOURCE_DIR)/done design.json $(FUNC_SDC) $(SYNTHESIS_SCRIPT) FORCE
	$(call stamp,LANES=$(LANES))

$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth.sha
	$(synthesize_eco)

$(ECO_CONES) $(ECO_CONES_JSON) &: $(SYNTH_NETLIST) $(ECO_DIR)/synth/$(TOP).v scripts/eco_cones.py
	python3 scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO_DIR)/synth/$(TOP).v $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) \
		--out $(ECO_CONES).new --cones-json $(ECO_CONES_JSON).new
	mv $(ECO_CONES_JSON).new $(ECO_CONES_JSON)
	mv $(ECO_CONES).new $(ECO_CONES)

$(ECO_DIR)/eco_change.sha: $(LAYOUT_DIR)/signoff_eco.odb $(ECO_CONES) $(ECO_CONES_JSON) flow/eco_change.tcl flow/eco_import.tcl $(ROUTE_COMMON) FORCE
	$(call stamp)

$(ECO_LAYOUT_DIR)/eco_change.odb: $(ECO_DIR)/eco_change.sha
	$(call run_eco_layout,eco_change)

$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): $(ECO_LAYOUT_DIR)/eco_change.odb
	@test -s $@

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $(TOP) $< $@

eco-layout: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

# with no cone changed the ECO's layout and netlist must be brx's, byte for byte; this stands in
# for the sign-off's frozen check, which refuses a start that equals the final layout
eco-unchanged: $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_CONES)
	@grep -qx 'changed cones: 0' $(ECO_CONES) && grep -qx 'added registers: 0' $(ECO_CONES) && grep -qx 'removed registers: 0' $(ECO_CONES) \
		|| { echo "eco-unchanged: cones changed, so the sign-off's frozen check judges the ECO and this check does not apply"; exit 1; }
	cmp $(FINAL_DEF) $(ECO_FINAL_DEF)
	cmp $(FINAL_NETLIST) $(ECO_FINAL_NETLIST)
	@echo "eco-unchanged: PASS, no cone changed and the ECO's DEF and netlist equal brx's"

eco-equiv: $(ECO_EQUIV_RESULT)

signoff-eco: eco-layout eco-equiv
	status=0; \
	signoff run signoff/brx_eco.toml $(SIGNOFF_ECO_ARGS) || status=1; \
	$(MAKE) -k own-checks-eco eco-sim || status=1; \
	exit $$status

# the own scripts on the ECO's layout and its sign-off run, with their reports beside brx's
ECO_SIGNOFF := $(BUILD)/signoff/brx_eco
ECO_OWN_OUT := $(BUILD)/own/eco
OWN_CHECKS_ECO := eco-unchanged own-ir-eco own-scan-eco own-reset-eco own-clocks-eco own-outline-eco own-bist-eco

own-checks-eco: $(OWN_CHECKS_ECO)

own-ir-eco:
	python3 scripts/ir_density.py $(ECO_SIGNOFF) --def $(ECO_FINAL_DEF) --out $(ECO_OWN_OUT)/ir

own-scan-eco:
	SCAN_OUT=$(ECO_OWN_OUT)/scan scripts/scan_flush.sh $(ECO_FINAL_NETLIST) $(LAYOUT_DIR)/scan_chains.txt

own-reset-eco:
	RESET_X_OUT=$(ECO_OWN_OUT)/reset RESET_X_RTL="$(ECO_DESIGN_FILES)" scripts/reset_x.sh $(ECO_FINAL_NETLIST)

own-clocks-eco:
	status=0; \
	for corner in slow fast; do \
		CLOCK_OUT=$(ECO_OWN_OUT)/clocks CLOCK_DEF=$(ECO_FINAL_DEF) CLOCK_CORNER=$$corner \
			CLOCK_SPEF=$$(ls $(ECO_SIGNOFF)/parasitics/*$$corner*.spef | head -1) \
			$(OWN_LAYOUT) scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

own-outline-eco:
	python3 scripts/outline_check.py $(ECO_FINAL_DEF)

own-bist-eco:
	BIST_OUT=$(ECO_OWN_OUT)/bist scripts/bist_netlist.sh $(ECO_FINAL_NETLIST) tests/bist/faults.txt

.PHONY: eco-source eco-layout eco-equiv eco-sim signoff-eco own-checks-eco $(OWN_CHECKS_ECO)
