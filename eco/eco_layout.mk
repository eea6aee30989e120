# The layout ECO of the immediate ACK requests at a gap, on the released
# routed layouts: make eco-layout BLOCK=lapua_toe_eco, or lapua_toe_strip_eco.
# The patch module is synthesized alone, mapped onto the layout by its port
# map, and added to a copy of the revision's final database.

# Included anywhere, this file leaves the default goal as it was
eco_layout_default_goal := $(.DEFAULT_GOAL)

ECO_LEVELS = lapua_toe_eco lapua_toe_strip_eco
# ECO_LAYOUT_BUILD takes the ECO levels' outputs, ECO_START_BUILD holds the
# released levels; both may name other folders for a trial
ECO_LAYOUT_BUILD ?= build
ECO_START_BUILD ?= build
ECO_THREADS ?= $(PNR_THREADS)

ECO_START_BLOCK = $(patsubst %_eco,%,$(BLOCK))
ECO_START_DIR = $(ECO_START_BUILD)/$(ECO_START_BLOCK)/final
ECO_START_DB = $(ECO_START_DIR)/$(ECO_START_BLOCK).odb
ECO_START_CHAINS = $(ECO_START_DIR)/scan_chains.txt
ECO_LAYOUT_DIR = $(ECO_LAYOUT_BUILD)/$(BLOCK)/final
# The DEF stands for the outputs: the flow's final database rule claims the .odb
ECO_LAYOUT_DEF = $(ECO_LAYOUT_DIR)/$(BLOCK).def

.PHONY: eco-patch eco-layout eco-layout-equivalence eco-layout-scan eco-layout-targets eco-layout-level

# patch module and its layout data
ECO_PATCH_DIR = $(ECO_BUILD)/patch
ECO_PATCH_TOP = gap_ack_delta
ECO_PATCH_NETLIST = $(ECO_PATCH_DIR)/$(ECO_PATCH_TOP).v
ECO_PATCH_DATA = $(ECO_PATCH_DIR)/gap_ack_patch.tcl
ECO_PATCH_SOURCES = eco/gap_ack_delta.sv eco/gap_ack_delta.sdc eco/gap_ack.map
ECO_PATCH_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# The patch reads the patched package, so it follows eco-source
$(ECO_PATCH_DIR)/inputs.sha: $(ECO_DESIGN) $(ECO_PATCH_SOURCES) tools/synth_patch.tcl eco/eco_patch.py eco-force
	$(eco_stamp)

$(ECO_PATCH_NETLIST): $(ECO_PATCH_DIR)/inputs.sha
	@rm -f $@
	@echo "synthesis: $(ECO_PATCH_TOP)"
	@$(SYNTH) tools/synth_patch.tcl $(ECO_PATCH_DIR) $(SYNTH_THREADS) $(ECO_PATCH_TOP) eco/gap_ack_delta.sdc \
	  $(ECO_SOURCE)/rtl/lapua_pkg.sv eco/gap_ack_delta.sv > $(ECO_PATCH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_PATCH_DIR)/synth.log; echo "synthesis of $(ECO_PATCH_TOP) failed, see $(ECO_PATCH_DIR)/synth.log"; exit 1; }
	@test -f $@ || { echo "synthesis of $(ECO_PATCH_TOP) wrote no netlist"; exit 1; }
	@grep -E "FLOW-040" $(ECO_PATCH_DIR)/synth.log

$(ECO_PATCH_DATA): $(ECO_PATCH_NETLIST) eco/gap_ack.map eco/eco_patch.py
	$(PYTHON) eco/eco_patch.py $(ECO_PATCH_NETLIST) eco/gap_ack.map --module $(ECO_PATCH_TOP) \
	  $(addprefix --lef ,$(ECO_PATCH_LEFS)) -o $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

eco-patch: $(ECO_PATCH_DATA)

ifneq ($(filter $(BLOCK),$(ECO_LEVELS)),)
# the released level's final database, rebuilt by its own stages if stale
ifeq ($(ECO_START_BUILD),build)
$(ECO_START_DB) $(ECO_START_CHAINS) &: eco-force
	$(MAKE) final BLOCK=$(ECO_START_BLOCK)
endif

ECO_LAYOUT_SCRIPTS = eco/lapua_toe_eco.tcl eco/lib/eco_cells.tcl flow/lib/common.tcl flow/lib/timing.tcl flow/lib/scan.tcl \
  flow/lapua_toe/setup.tcl flow/lapua_toe/clock.tcl flow/lapua_toe/eco.tcl \
  $(wildcard flow/$(ECO_START_BLOCK)/setup.tcl flow/$(ECO_START_BLOCK)/clock.tcl flow/$(ECO_START_BLOCK)/eco.tcl)

$(ECO_LAYOUT_DIR)/eco_inputs.sha: $(ECO_START_DB) $(ECO_START_CHAINS) $(ECO_PATCH_DATA) $(SDC) $(ECO_LAYOUT_SCRIPTS) eco-force
	$(eco_stamp)

# The design inside keeps its name (lapua_toe); the files take the level's.
# A run whose checks fail writes none of them.
$(ECO_LAYOUT_DEF): $(ECO_LAYOUT_DIR)/eco_inputs.sha
	@rm -f $(addprefix $(ECO_LAYOUT_DIR)/$(BLOCK).,odb def v gds spef sdc) $(ECO_LAYOUT_DIR)/scan_chains.txt
	@echo "layout: $(BLOCK) from $(ECO_START_DB)"
	@FLOW_BLOCK=$(ECO_START_BLOCK) FLOW_BUILD=$(ECO_LAYOUT_BUILD)/$(BLOCK) FLOW_SDC=$(SDC) ECO_LEVEL=$(BLOCK) \
	  ECO_PATCH=$(ECO_PATCH_DATA) ECO_START_DB=$(ECO_START_DB) ECO_START_CHAINS=$(ECO_START_CHAINS) \
	  $(PNR) -threads $(ECO_THREADS) -no_splash -exit eco/lapua_toe_eco.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT_DIR)/eco.log; echo "layout: $(BLOCK) failed, see $(ECO_LAYOUT_DIR)/eco.log"; exit 1; }
	@grep -E "^eco: (cells_added|cells_removed|start_cells_moved|nets_rerouted|router check)" $(ECO_LAYOUT_DIR)/eco.log
	@cat $(ECO_LAYOUT_DIR)/eco_timing.txt

eco-layout-level:
else
eco-layout-level:
	@echo "eco-layout: BLOCK=$(BLOCK) is none of $(ECO_LEVELS)"; exit 1
endif

eco-layout: eco-layout-level $(ECO_LAYOUT_DEF)

# Equivalence of the ECO netlist with the patched RTL, scan enable held at 0
# and the scan outputs left out, by the released job
ECO_LAYOUT_EQ_DIR = $(shell mkdir -p $(ECO_LAYOUT_BUILD)/$(BLOCK) && cd $(ECO_LAYOUT_BUILD)/$(BLOCK) && pwd -P)/eqcheck

eco-layout-equivalence: EQ_RTL = $(shell $(eco_design_files))
eco-layout-equivalence: eco-layout-level $(ECO_DESIGN)
	$(call equivalence_job,$(ECO_LAYOUT_DIR)/$(BLOCK).v,$(ECO_LAYOUT_EQ_DIR),,$(SCAN_ENABLE_PORT),$(SCAN_OUTPUT_PORTS))

# scan flush through every chain of the ECO netlist
eco-layout-scan: eco-layout-level
	$(MAKE) scan-flush SCAN_NETLIST=$(ECO_LAYOUT_DIR)/$(BLOCK).v SCAN_DIR=$(ECO_LAYOUT_BUILD)/$(BLOCK)/scan

# the released level's floorplan and scan targets on the routed ECO layout
eco-layout-targets: eco-layout-level
	$(PYTHON) scripts/check_layout_targets.py --def $(ECO_LAYOUT_DIR)/$(BLOCK).def \
	  --floorplan-def $(ECO_START_BUILD)/$(ECO_START_BLOCK)/floorplan/$(ECO_START_BLOCK).def \
	  --chains $(ECO_LAYOUT_DIR)/scan_chains.txt --settings flow/$(ECO_START_BLOCK)/setup.tcl \
	  $(addprefix --lef ,$(UTILIZATION_LEFS)) $(filter-out --scan-twin DFFHQN%,$(UTILIZATION_ARGS)) \
	  --target $(UTILIZATION_TARGET_$(ECO_START_BLOCK)) \
	  $(if $(UTILIZATION_FLOOR_$(ECO_START_BLOCK)),--floor $(UTILIZATION_FLOOR_$(ECO_START_BLOCK))) \
	  --die $(DIE_$(ECO_START_BLOCK)) --chains-expected 8 --top-layer M7

.DEFAULT_GOAL := $(eco_layout_default_goal)
