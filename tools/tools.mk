# synthesis: gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl

define SYNTHESIZE
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTHESIS_SCRIPT) $(TOP) $(SYNTH_DIR) $(LANES) $(DESIGN_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|FLOW-042' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/units.txt
endef

# layout: laypnr, which runs the flow's OpenROAD scripts
define run_layout
	@mkdir -p $(LAYOUT_DIR)
	laypnr -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { grep -E '^Error|ERROR' $(LAYOUT_DIR)/$(1).log | tail -5; tail -5 $(LAYOUT_DIR)/$(1).log; exit 1; }
	@grep -E '^(outline|channel|field|south|north|pins|macros|power grid|global placement|scan swap|scan stitch|clock gates|constraints|bank|timing|clock tree|detailed route|finish|eco|views):' $(LAYOUT_DIR)/$(1).log || true
endef

# hand-off views, one corner or mode a session
define run_views
	@mkdir -p $(LAYOUT_DIR)/views
	VIEW_PART=$(1) VIEW_NAME=$(2) laypnr -exit flow/views.tcl > $(LAYOUT_DIR)/views/$(1)_$(2).log 2>&1 \
		|| { grep -E '^Error|ERROR' $(LAYOUT_DIR)/views/$(1)_$(2).log | tail -5; exit 1; }
	@grep -E '^views:' $(LAYOUT_DIR)/views/$(1)_$(2).log
endef

# equivalence: eqcheck proves the stitched netlist against the RTL, with scan held off
# it refuses paths through links and inputs in its own folder, so it runs in the real build folder with its inputs below
EQUIV_DIR := $(or $(shell mkdir -p $(LEVEL_BUILD) && cd $(LEVEL_BUILD) && pwd -P),$(error cannot resolve $(LEVEL_BUILD)))/equiv
EQUIV_RESULT = $(EQUIV_DIR)/result.txt
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBERTY = $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,512x64 256x48 256x32 256x16 64x64,$(firstword $(wildcard \
		$(KIT_PLATFORM)/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_slow_1p08V_125C.lib \
		$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)))
EQUIV_LIBS = $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib))
comma := ,
EQUIV_JOB_LIBS = $(subst $() ,$(comma) ,$(strip $(foreach lib,$(EQUIV_LIBERTY),'$(lib)')))

# where the flow clones clock gates, the proof has two steps: the RTL against the netlist just before the
# clones, which the search settles in a minute (with the clones it had not ended after 21), and then that
# netlist against the stitched one, register by register, with copies of a clock gate allowed
EQUIV_NETLIST = $(if $(filter 1,$(GATE_CLONES)),$(LAYOUT_DIR)/scan_stitch_unclone.v,$(LAYOUT_DIR)/scan_stitch.v)

$(EQUIV_RESULT): $(EQUIV_NETLIST) $(LAYOUT_DIR)/scan_stitch.v $(SYNTH_NETLIST) tools/eqcheck_job.yaml tools/eqcheck_clones_job.yaml tools/drop_port.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(EQUIV_LIBS) -G LANES=$(LANES) -I rtl --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(DESIGN_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/drop_port.py scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQUIV_JOB_LIBS)|g" \
		tools/eqcheck_job.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; echo "exit $$?" > status.txt
	@tail -5 $(EQUIV_DIR)/eqcheck.log
	@grep -qx 'exit 0' $(EQUIV_DIR)/status.txt || { echo "equivalence: not proved ($$(cat $(EQUIV_DIR)/status.txt))"; exit 1; }
ifeq ($(GATE_CLONES),1)
	mkdir -p $(EQUIV_DIR)/clones/in
	cp $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/clones/in/golden.v
	cp $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_DIR)/clones/in/
	python3 tools/drop_port.py scan_out < $(LAYOUT_DIR)/scan_stitch.v > $(EQUIV_DIR)/clones/in/net.v
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQUIV_JOB_LIBS)|g" \
		tools/eqcheck_clones_job.yaml > $(EQUIV_DIR)/clones/job.yaml
	cd $(EQUIV_DIR)/clones && eqcheck --config job.yaml > eqcheck.log 2>&1; echo "exit $$?" > status.txt
	@tail -1 $(EQUIV_DIR)/clones/eqcheck.log
	@grep -qx 'exit 0' $(EQUIV_DIR)/clones/status.txt || { echo "equivalence of the clones: not proved ($$(cat $(EQUIV_DIR)/clones/status.txt))"; exit 1; }
	cat $(EQUIV_DIR)/eqcheck.log $(EQUIV_DIR)/clones/eqcheck.log > $@
else
	cp $(EQUIV_DIR)/eqcheck.log $@
endif

# every tool that the checks call; a missing one fails here rather than as a skipped check
TOOL_COMMANDS := signoff gatesyn laypnr eqcheck poppy verilator openroad

tools-check:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool >/dev/null || { echo "$$tool is not installed"; exit 1; }; done

# release 1.1: synthesis of the patched copy, the ECO stage, and equivalence of the ECO's netlist
# with the patched RTL, where the golden's x is free
define synthesize_eco
	@mkdir -p $(ECO_DIR)/synth
	rm -rf $(ECO_DIR)/synth/stages
	gatesyn --run-record $(ECO_DIR)/synth/run.json $(SYNTHESIS_SCRIPT) $(TOP) $(ECO_DIR)/synth $(LANES) $(ECO_DESIGN_FILES) \
		> $(ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }
endef

define run_eco_layout
	@mkdir -p $(ECO_LAYOUT_DIR)
	ECO_LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_CONES=$(ECO_CONES) ECO_CONES_JSON=$(ECO_CONES_JSON) laypnr -exit flow/$(1).tcl > $(ECO_LAYOUT_DIR)/$(1).log 2>&1 \
		|| { grep -E '^Error|ERROR' $(ECO_LAYOUT_DIR)/$(1).log | tail -5; tail -5 $(ECO_LAYOUT_DIR)/$(1).log; exit 1; }
	@grep -E '^eco:' $(ECO_LAYOUT_DIR)/$(1).log || true
endef

ECO_EQUIV_DIR := $(or $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P),$(error cannot resolve $(BUILD)))/eco/equiv
ECO_EQUIV_RESULT = $(ECO_EQUIV_DIR)/result.txt

$(ECO_EQUIV_RESULT): $(ECO_FINAL_NETLIST) $(ECO_DIR)/synth/$(TOP).v tools/eqcheck_job.yaml tools/drop_port.py
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(EQUIV_LIBS) -G LANES=$(LANES) -I $(ECO_DIR)/src/rtl --remove-port scan_out \
		--findings $(ECO_EQUIV_DIR)/in/findings.txt -o $(ECO_EQUIV_DIR)/in/ref.v $(ECO_DESIGN_FILES) > $(ECO_EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(ECO_EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/drop_port.py scan_out < $(ECO_FINAL_NETLIST) > $(ECO_EQUIV_DIR)/in/net.v
	cp -r $(ECO_DIR)/synth/stages $(ECO_EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQUIV_JOB_LIBS)|g" -e 's|^golden_x: dont_care|golden_x: free|' \
		tools/eqcheck_job.yaml > $(ECO_EQUIV_DIR)/job.yaml
	@grep -qx 'golden_x: free' $(ECO_EQUIV_DIR)/job.yaml || { echo "equivalence: the ECO job does not hold the golden's x free"; exit 1; }
	cd $(ECO_EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; echo "exit $$?" > status.txt
	@tail -3 $(ECO_EQUIV_DIR)/eqcheck.log
	@grep -qx 'exit 0' $(ECO_EQUIV_DIR)/status.txt || { echo "equivalence: not proved ($$(cat $(ECO_EQUIV_DIR)/status.txt))"; exit 1; }
	cp $(ECO_EQUIV_DIR)/eqcheck.log $@

# release 1.2: release 1.1's patched copy synthesized at the level's lane count, held byte for byte to the
# level's own netlist, which is built from the released RTL
ECO_LEVEL_SYNTH_DIR := $(LEVEL_BUILD)/eco_synth

eco-synth-compare: $(ECO_SOURCE_DIR)/done $(SYNTH_NETLIST)
	@mkdir -p $(ECO_LEVEL_SYNTH_DIR)
	rm -rf $(ECO_LEVEL_SYNTH_DIR)/stages
	gatesyn --run-record $(ECO_LEVEL_SYNTH_DIR)/run.json $(SYNTHESIS_SCRIPT) $(TOP) $(ECO_LEVEL_SYNTH_DIR) $(LANES) $(ECO_DESIGN_FILES) \
		> $(ECO_LEVEL_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_LEVEL_SYNTH_DIR)/synth.log; exit 1; }
	cmp $(ECO_LEVEL_SYNTH_DIR)/$(TOP).v $(SYNTH_NETLIST)
	@echo "eco-synth-compare: the patched RTL at $(LANES) lanes synthesizes to the level's netlist, byte for byte"

.PHONY: eco-synth-compare
