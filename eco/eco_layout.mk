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

.PHONY: eco-patch eco-layout eco-layout-equivalence eco-layout-scan eco-layout-targets eco-layout-level \
  eco-layout-connectivity eco-pin-compare eco-reset-x eco-checks eco-images eco-measure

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
$(ECO_START_DB) $(ECO_START_CHAINS) $(ECO_START_DIR)/hb_cells.txt &: eco-force
	$(MAKE) final BLOCK=$(ECO_START_BLOCK)
endif

ECO_LAYOUT_SCRIPTS = eco/lapua_toe_eco.tcl eco/lib/eco_cells.tcl flow/lib/common.tcl flow/lib/timing.tcl flow/lib/scan.tcl flow/lib/hb_census.tcl \
  flow/lapua_toe/setup.tcl flow/lapua_toe/clock.tcl flow/lapua_toe/eco.tcl \
  $(wildcard flow/$(ECO_START_BLOCK)/setup.tcl flow/$(ECO_START_BLOCK)/clock.tcl flow/$(ECO_START_BLOCK)/eco.tcl)

$(ECO_LAYOUT_DIR)/eco_inputs.sha: $(ECO_START_DB) $(ECO_START_CHAINS) $(ECO_START_DIR)/hb_cells.txt $(ECO_PATCH_DATA) $(SDC) $(ECO_LAYOUT_SCRIPTS) eco-force
	@mkdir -p $(@D)
	@{ echo "$(@F)$(if $(filter-out 1.1,$(FLOW_GENERATION)), generation $(FLOW_GENERATION))"; sha256sum $(filter-out eco-force,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi

# The design inside keeps its name (lapua_toe); the files take the level's.
# A run whose checks fail writes none of them.
$(ECO_LAYOUT_DEF): $(ECO_LAYOUT_DIR)/eco_inputs.sha
	@rm -f $(addprefix $(ECO_LAYOUT_DIR)/$(BLOCK).,odb def v gds spef sdc) $(ECO_LAYOUT_DIR)/scan_chains.txt
	@echo "layout: $(BLOCK) from $(ECO_START_DB)"
	@FLOW_GENERATION=$(FLOW_GENERATION) FLOW_BLOCK=$(ECO_START_BLOCK) FLOW_BUILD=$(ECO_LAYOUT_BUILD)/$(BLOCK) FLOW_SDC=$(SDC) ECO_LEVEL=$(BLOCK) \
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
	  --die $(DIE_$(ECO_START_BLOCK)) --chains-expected 8 --top-layer M7 \
	  $(call HB_RECORD_CHECK,$(ECO_LAYOUT_DIR)/hb_cells.txt)

# the ECO netlist against the released level's final netlist: every released
# logic cell kept, and an input changed only where an ECO cell now drives it
ECO_CELL_PREFIX = eco_gap_
eco-layout-connectivity: eco-layout-level
	$(PYTHON) scripts/netlist_connectivity.py --eco-prefix $(ECO_CELL_PREFIX) \
	  $(ECO_START_DIR)/$(ECO_START_BLOCK).v $(ECO_LAYOUT_DIR)/$(BLOCK).v

# pins: each ECO level keeps its released level's die and pins exactly, and the
# strip's ECO against the base's ECO as the strip against the base
eco-pin-compare:
	$(PYTHON) scripts/pin_compare.py --same-outline build/lapua_toe/final/lapua_toe.def build/lapua_toe_eco/final/lapua_toe_eco.def
	$(PYTHON) scripts/pin_compare.py --same-outline build/lapua_toe_strip/final/lapua_toe_strip.def \
	  build/lapua_toe_strip_eco/final/lapua_toe_strip_eco.def
	$(PYTHON) scripts/pin_compare.py --north-clearance $(PIN_NORTH_CLEARANCE) build/lapua_toe_eco/final/lapua_toe_eco.def \
	  build/lapua_toe_strip_eco/final/lapua_toe_strip_eco.def

# four-state reset test of the patched RTL
eco-reset-x: eco-source
	$(MAKE) reset-x RESET_X_DESIGN=$(ECO_DESIGN) RESET_X_DIR=build/dft/reset_x_eco

# the flow's measures (clock insertion and spread, SRAM path slacks, hold
# delay cells, wire length) on the ECO layout: its database and extraction
# under the released level's names, in a folder of their own
ECO_MEASURE_DIR = $(ECO_LAYOUT_BUILD)/$(BLOCK)/measure
eco-measure: eco-layout-level
	@rm -rf $(ECO_MEASURE_DIR) && mkdir -p $(ECO_MEASURE_DIR)/final
	@for suffix in odb spef; do \
	  test -s $(ECO_LAYOUT_DIR)/$(BLOCK).$$suffix || { echo "eco-measure: $(ECO_LAYOUT_DIR)/$(BLOCK).$$suffix is missing"; exit 1; }; \
	  ln -s $(abspath $(ECO_LAYOUT_DIR)/$(BLOCK).$$suffix) $(ECO_MEASURE_DIR)/final/$(ECO_START_BLOCK).$$suffix; \
	done
	@test -s $(ECO_LAYOUT_DIR)/hb_cells.txt || { echo "eco-measure: $(ECO_LAYOUT_DIR)/hb_cells.txt is missing"; exit 1; }
	@ln -s $(abspath $(ECO_LAYOUT_DIR)/hb_cells.txt) $(ECO_MEASURE_DIR)/final/hb_cells.txt
	@echo "layout: $(BLOCK) measure"
	@FLOW_GENERATION=$(FLOW_GENERATION) FLOW_BLOCK=$(ECO_START_BLOCK) FLOW_BUILD=$(ECO_MEASURE_DIR) FLOW_SDC=$(SDC) \
	  $(PNR) -threads $(ECO_THREADS) -no_splash -exit flow/lib/measure.tcl > $(ECO_MEASURE_DIR)/measure.log 2>&1 \
	  || { tail -30 $(ECO_MEASURE_DIR)/measure.log; echo "layout: $(BLOCK) measure failed, see $(ECO_MEASURE_DIR)/measure.log"; exit 1; }
	cat $(ECO_MEASURE_DIR)/final/measure.txt

# pictures of each ECO level's added cells, kept in doc/images (a Python with
# the klayout module draws them)
ECO_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_PICTURE_LEFS = $(filter-out %asap7_tech_1x_201209.lef,$(UTILIZATION_LEFS))
eco-images:
	for level in $(ECO_LEVELS); do \
	  $(ECO_PICTURE_PYTHON) scripts/eco_picture.py --report build/$$level/final/eco_report.txt \
	    --def build/$$level/final/$$level.def $(addprefix --lef ,$(ECO_PICTURE_LEFS)) -o doc/images/$$level.cells.png || exit 1; \
	done

# every ECO level from the released layouts, and the project's scripts on them
eco-checks:
	$(MAKE) eco-source eco-synth
	$(MAKE) eco-layout BLOCK=lapua_toe_eco
	$(MAKE) eco-layout BLOCK=lapua_toe_strip_eco
	$(MAKE) eco-pin-compare
	$(MAKE) eco-reset-x
	for level in $(ECO_LEVELS); do \
	  $(MAKE) eco-layout-targets BLOCK=$$level && $(MAKE) eco-layout-connectivity BLOCK=$$level \
	  && $(MAKE) eco-layout-scan BLOCK=$$level && $(MAKE) eco-layout-equivalence BLOCK=$$level \
	  && $(MAKE) eco-measure BLOCK=$$level || exit 1; \
	done

.DEFAULT_GOAL := $(eco_layout_default_goal)
