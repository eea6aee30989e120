# Lapua-TOE build

BLOCK ?= lapua_toe
BUILD = build/$(BLOCK)
NETLIST ?= build/lapua_toe/synth/lapua_toe.v
SDC ?= flow/constraints/lapua_toe.func.sdc
PYTHON ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

include $(wildcard tools/*.mk)

.DELETE_ON_ERROR:

.PHONY: floorplan floorplan-db place place-early layout-checks layout-picture floorplan-picture pin-compare test-scripts FORCE

# Content stamps: a stage reruns when the sum of its inputs' contents
# changes; the stamp file is rewritten only then, so dates alone never
# trigger a stage.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(BLOCK) $(NETLIST) $(SDC)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# floorplan
FLOORPLAN_SCRIPTS = flow/lib/common.tcl flow/lib/outline.tcl flow/lib/pdn.tcl flow/lib/floorplan.tcl \
  flow/lapua_toe/setup.tcl flow/lapua_toe/floorplan.tcl \
  $(wildcard flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/floorplan.tcl)
FLOORPLAN_DB = $(BUILD)/floorplan/$(BLOCK).odb

$(BUILD)/floorplan/inputs.sha: $(NETLIST) $(SDC) $(FLOORPLAN_SCRIPTS) FORCE
	$(content_stamp)

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan)

floorplan: $(FLOORPLAN_DB) $(BUILD)/floorplan/utilization.txt
floorplan-db: $(FLOORPLAN_DB)

# utilization: standard-cell area over the placeable area
UTILIZATION_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
UTILIZATION_ARGS = --core-margin 2.16 1.08 1.08 1.08 --halo 2.7 0.54 --min-width 14 \
  --scan-twin DFFHQNx1=SDFHx1 --scan-twin DFFHQNx2=SDFHx2 --scan-twin DFFHQNx3=SDFHx3
UTILIZATION_TARGET_lapua_toe = 40
UTILIZATION_TARGET_lapua_toe_strip = 48

$(BUILD)/floorplan/utilization.txt: $(FLOORPLAN_DB) scripts/utilization.py
	$(PYTHON) scripts/utilization.py --def $(BUILD)/floorplan/$(BLOCK).def $(addprefix --lef ,$(UTILIZATION_LEFS)) \
	  $(UTILIZATION_ARGS) --target $(UTILIZATION_TARGET_$(BLOCK)) --tolerance 1.0 > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# placement
PLACE_SCRIPTS = flow/lib/common.tcl flow/lib/place.tcl flow/lapua_toe/setup.tcl $(wildcard flow/$(BLOCK)/setup.tcl)
PLACE_DB = $(BUILD)/place/$(BLOCK).odb

$(BUILD)/place/inputs.sha: $(FLOORPLAN_DB) $(SDC) $(PLACE_SCRIPTS) FORCE
	$(content_stamp)

$(PLACE_DB): $(BUILD)/place/inputs.sha
	$(call run_stage,place)

place: $(PLACE_DB) $(BUILD)/place/utilization.txt $(BUILD)/place/timing.txt

$(BUILD)/place/timing.txt: $(PLACE_DB) flow/lib/report.tcl
	$(call run_report,place)
	@cat $@

$(BUILD)/place/utilization.txt: $(PLACE_DB) scripts/utilization.py
	$(PYTHON) scripts/utilization.py --def $(BUILD)/place/$(BLOCK).def $(addprefix --lef ,$(UTILIZATION_LEFS)) \
	  $(UTILIZATION_ARGS) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# pictures; the floorplan's shows the supply grid
$(BUILD)/place/$(BLOCK).png: $(PLACE_DB) scripts/layout_picture
	scripts/layout_picture $(BUILD)/place/$(BLOCK).def $@ $(UTILIZATION_LEFS)

$(BUILD)/floorplan/$(BLOCK).png: $(FLOORPLAN_DB) scripts/layout_picture
	scripts/layout_picture --supply $(BUILD)/floorplan/$(BLOCK).def $@ $(UTILIZATION_LEFS)

layout-picture: $(BUILD)/place/$(BLOCK).png
floorplan-picture: $(BUILD)/floorplan/$(BLOCK).png

# pins of the two outlines
# The comparison needs only the two databases, not their utilization checks
pin-compare:
	$(MAKE) floorplan-db BLOCK=lapua_toe
	$(MAKE) floorplan-db BLOCK=lapua_toe_strip
	$(PYTHON) scripts/pin_compare.py build/lapua_toe/floorplan/lapua_toe.def build/lapua_toe_strip/floorplan/lapua_toe_strip.def

# sign-off's early checks (constraints and taps) on the placed design
place-early: $(PLACE_DB)
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/place/$(BLOCK).def --out $(BUILD)/place/early -j 4

# layout part of the checks on every landing
layout-checks: test-scripts
	$(MAKE) floorplan place
	$(MAKE) pin-compare
	$(MAKE) place-early

# the project's own scripts, seen to fail on bad inputs
test-scripts:
	tests/scripts/test_utilization.sh
	tests/scripts/test_pin_compare.sh
