# simulation: Poppy, compiled two-state through its Verilator interface, and four-state with poppy sim
SIM_DIR := $(LEVEL_BUILD)/sim
SIM_RUNS := workload live detect acquire cancel axi resets backpressure overflow mbist timing late_frames
SIM_PERIOD_NS ?= 8.333
SIM_PLUSARGS ?=
SIM_THREADS ?= 2
SIM_BENCH := tb/brx_tb.sv
SIM_DESIGN = $(if $(wildcard design.json),$(DESIGN_FILES),$(wildcard rtl/*.sv))
SIM_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SRAM := $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,512x64 256x48 256x32 256x16 64x64,$(SIM_SRAM_DIR)/RM_IHPSG13_1P_$(macro)_c2_bm_bist.v)
SIM_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_CELLS := $(SIM_CELL_DIR)/sg13g2_udp.v -v $(SIM_CELL_DIR)/sg13g2_stdcell.v
SIM_BINARY := $(SIM_DIR)/obj/brx_tb

.PHONY: sim sim4 $(addprefix sim-,$(SIM_RUNS)) $(addprefix sim4-,$(SIM_RUNS))

sim: $(addprefix sim-,$(SIM_RUNS))

sim4: $(addprefix sim4-,$(SIM_RUNS))

$(SIM_BINARY): $(SIM_BENCH) $(SIM_DESIGN)
	@mkdir -p $(SIM_DIR)
	poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module brx_tb -DBRX_LANES=$(LANES) \
		-Mdir $(SIM_DIR)/obj -o brx_tb -Irtl $(SIM_BENCH) $(SIM_DESIGN) $(SIM_SRAM) $(SIM_CELLS) \
		> $(SIM_DIR)/build.log 2>&1 || { grep -E '%Error|error' $(SIM_DIR)/build.log | head -20; exit 1; }

# a run passes when its last line before the simulator's own report is BENCH PASS
define sim_verdict
	@grep -v '^- ' $(1) | grep -E '^(ERROR|FIGURE|BENCH)' | head -12
	@grep -v '^- ' $(1) | tail -1 | grep -qx 'BENCH PASS' || { echo "$(2): failed, see $(1)"; exit 1; }
endef

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_BINARY)
	/usr/bin/time -o $(SIM_DIR)/$*.time -f '$*: %e s' $(SIM_BINARY) +test=$* $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD_NS) \
		> $(SIM_DIR)/$*.log 2>&1 || true
	@cat $(SIM_DIR)/$*.time
	$(call sim_verdict,$(SIM_DIR)/$*.log,$*)

$(addprefix sim4-,$(SIM_RUNS)): sim4-%: $(SIM_BENCH) $(SIM_DESIGN)
	@mkdir -p $(SIM_DIR)/four_state
	poppy sim --threads $(SIM_THREADS) --top brx_tb -DBRX_LANES=$(LANES) -Irtl $(SIM_BENCH) $(SIM_DESIGN) $(SIM_SRAM) $(SIM_CELLS) +test=$* $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD_NS) \
		> $(SIM_DIR)/four_state/$*.log 2>&1 || true
	$(call sim_verdict,$(SIM_DIR)/four_state/$*.log,$*)

# release 1.1: runs eco and search_x of the patched bench, which look inside the acquisition and are
# built with BENCH_PROBES; eco also on the released RTL, which the review rows were first tried on
ECO_SIM_DIR := $(ECO_DIR)/sim
ECO_PROBES := $(ECO_DIR)/bench_probes.svh
ECO_SIM_BENCH = $(ECO_PROBES) $(ECO_SOURCE_DIR)/tb/brx_tb.sv
ECO_SIM_PLUSARGS = +cases=$(ECO_DIR)/cases +period_ns=$(SIM_PERIOD_NS)

$(ECO_PROBES):
	@mkdir -p $(@D)
	echo '`define BENCH_PROBES' > $@

$(ECO_SIM_DIR)/%/obj/brx_tb: $(ECO_SOURCE_DIR)/done $(ECO_PROBES)
	@mkdir -p $(ECO_SIM_DIR)/$*
	poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module brx_tb \
		-Mdir $(ECO_SIM_DIR)/$*/obj -o brx_tb -I$(if $(filter patched,$*),$(ECO_SOURCE_DIR)/rtl,rtl) $(ECO_SIM_BENCH) \
		$(if $(filter patched,$*),$(ECO_DESIGN_FILES),$(DESIGN_FILES)) $(SIM_SRAM) $(SIM_CELLS) \
		> $(ECO_SIM_DIR)/$*/build.log 2>&1 || { grep -E '%Error|error' $(ECO_SIM_DIR)/$*/build.log | head -20; exit 1; }

define eco_sim_run
	$(MAKE) $(ECO_SIM_DIR)/$(1)/obj/brx_tb
	/usr/bin/time -o $(ECO_SIM_DIR)/$(1)/eco.time -f 'eco ($(1) RTL): %e s' $(ECO_SIM_DIR)/$(1)/obj/brx_tb \
		+test=eco $(ECO_SIM_PLUSARGS) > $(ECO_SIM_DIR)/$(1)/eco.log 2>&1 || true
	@cat $(ECO_SIM_DIR)/$(1)/eco.time
	$(call sim_verdict,$(ECO_SIM_DIR)/$(1)/eco.log,eco)
endef

eco-sim-eco: $(ECO_DIR)/cases/done
	$(call eco_sim_run,patched)

eco-sim-eco-released: $(ECO_DIR)/cases/done
	$(call eco_sim_run,released)

eco-sim4-search_x: $(ECO_SOURCE_DIR)/done $(ECO_PROBES)
	@mkdir -p $(ECO_SIM_DIR)/four_state
	poppy sim --threads $(SIM_THREADS) --top brx_tb -I$(ECO_SOURCE_DIR)/rtl $(ECO_SIM_BENCH) $(ECO_DESIGN_FILES) $(SIM_SRAM) $(SIM_CELLS) \
		+test=search_x $(ECO_SIM_PLUSARGS) > $(ECO_SIM_DIR)/four_state/search_x.log 2>&1 || true
	$(call sim_verdict,$(ECO_SIM_DIR)/four_state/search_x.log,search_x)

.PHONY: eco-sim-eco eco-sim-eco-released eco-sim4-search_x

# release 1.2: run search_x of the release 1.1 bench at the level's lane count, on the released RTL that the
# level is built from and on release 1.1's patched copy
search-x-released search-x-patched: search-x-%: $(ECO_SOURCE_DIR)/done $(ECO_DIR)/cases/done $(ECO_PROBES)
	@mkdir -p $(SIM_DIR)/search_x
	poppy sim --threads $(SIM_THREADS) --top brx_tb -DBRX_LANES=$(LANES) -I$(if $(filter patched,$*),$(ECO_SOURCE_DIR)/rtl,rtl) \
		$(ECO_SIM_BENCH) $(if $(filter patched,$*),$(ECO_DESIGN_FILES),$(DESIGN_FILES)) $(SIM_SRAM) $(SIM_CELLS) \
		+test=search_x $(ECO_SIM_PLUSARGS) > $(SIM_DIR)/search_x/$*.log 2>&1 || true
	$(call sim_verdict,$(SIM_DIR)/search_x/$*.log,search_x on the $* RTL)

.PHONY: search-x-released search-x-patched
