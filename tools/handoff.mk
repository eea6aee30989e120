# Hand-off views of one revision, from its final routed database:
#   make handoff BLOCK=lapua_toe
#   make handoff BLOCK=lapua_toe_strip    (needs the base's hand-off, for the pin comparison)
#   make handoff BLOCK=lapua_toe_eco, BLOCK=lapua_toe_strip_eco    (the ECO levels;
#     the strip's ECO needs the base ECO's hand-off)
# The final stage is read as it stands, never rebuilt here. Each run empties
# build/BLOCK/handoff and writes it anew; its manifest is written last, and
# only when every check of the views has passed.

# this file is read before the Makefile's own rules, so it leaves the default goal alone
HANDOFF_DEFAULT_GOAL := $(.DEFAULT_GOAL)

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_FINAL = $(BUILD)/final
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS = SS TT FF
# The constraints are those of the scan-inserted netlist, shared by both revisions
HANDOFF_SDC_NAME = lapua_toe
HANDOFF_MODES = func shift
HANDOFF_MODEL_MODE = func
HANDOFF_MODEL_SDC = $(HANDOFF_DIR)/sdc/$(HANDOFF_SDC_NAME).$(HANDOFF_MODEL_MODE).model.sdc
HANDOFF_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
HANDOFF_LEF_ARGS = $(addprefix --lef ,$(HANDOFF_CELL_LEFS))
# one cell library of each corner, whose operating point the model must carry
HANDOFF_CORNER_LIB = $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_$(1)_nldm_*.lib))
# each corner's model is held against the next slower one's
HANDOFF_SLOWER_TT = SS
HANDOFF_SLOWER_FF = TT
# An ECO level's database holds its released level's design, whose settings
# the runs read; the files take the level's name
HANDOFF_FLOW_BLOCK = $(patsubst %_eco,%,$(BLOCK))
HANDOFF_ECO = $(filter %_eco,$(BLOCK))
HANDOFF_STAMP = $(if $(HANDOFF_ECO),eco_inputs.sha,inputs.sha)
# a strip revision's pins are compared with its base's hand-off pins
HANDOFF_STRIP = $(filter lapua_toe_strip lapua_toe_strip_eco,$(BLOCK))
HANDOFF_BASE_BLOCK = $(subst _strip,,$(BLOCK))
HANDOFF_BASE_PINS = build/$(HANDOFF_BASE_BLOCK)/handoff/pins/$(HANDOFF_BASE_BLOCK).pins.def
# an ECO level's pins are those of its released level's final layout, exactly
HANDOFF_RELEASED_DEF = build/$(HANDOFF_FLOW_BLOCK)/final/$(HANDOFF_FLOW_BLOCK).def
# the supply mesh's top layers, where the top joins the block's supply pins
HANDOFF_SUPPLY_LAYERS = M8 M9

HANDOFF_LAYOUT = $(addprefix $(HANDOFF_DIR)/layout/$(BLOCK),.odb .def .gds)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(HANDOFF_SDC_NAME).$(mode).sdc) $(HANDOFF_MODEL_SDC)
HANDOFF_BASE_VIEWS = $(HANDOFF_DIR)/lef/$(BLOCK).lef $(HANDOFF_DIR)/netlist/$(BLOCK).v \
  $(HANDOFF_DIR)/netlist/$(BLOCK).routed.v $(HANDOFF_DIR)/pins/$(BLOCK).pins.def $(HANDOFF_DIR)/pins/$(BLOCK).pins.txt
HANDOFF_CORNER_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(BLOCK).$(corner).lib)
HANDOFF_SCAN = $(HANDOFF_DIR)/scan/$(BLOCK).scan_chains.txt
HANDOFF_PORTS_SDC = $(HANDOFF_DIR)/check/$(HANDOFF_MODEL_MODE).ports.sdc
HANDOFF_CHECKS = $(addprefix $(HANDOFF_DIR)/check/,lef.txt pins.txt netlist.txt scan.txt \
  $(foreach corner,$(HANDOFF_CORNERS),liberty.$(corner).txt spef.$(corner).txt) \
  $(if $(HANDOFF_STRIP),pin_compare.txt) $(if $(HANDOFF_ECO),pins_kept.txt))

.PHONY: handoff handoff-views handoff-checks test-handoff

# handoff_version_key,ROLE,TOOL,COMMAND: the manifest's version key of a step
# (tools README, section "Version keys"): ROLE, then the words of the first line that
# COMMAND prints, without TOOL's own name and with NAME= cut off, joined by '-'
handoff_version_key = $(1)-$$($(3) 2>&1 | head -1 | tr ' ' '\n' | grep -vx '$(2)' | sed 's/^[A-Za-z_]*=//' | paste -sd- -)

# run_handoff,SCRIPT,LOG,VARIABLES: a hand-off run of the layout tool
define run_handoff
	@mkdir -p $(HANDOFF_DIR)/log
	@echo "handoff: $(BLOCK) $(2)"
	@FLOW_BLOCK=$(HANDOFF_FLOW_BLOCK) FLOW_BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NAME=$(BLOCK) $(3) \
	  $(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit flow/lib/$(1).tcl > $(HANDOFF_DIR)/log/$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/log/$(2).log; echo "handoff: $(BLOCK) $(2) failed, see $(HANDOFF_DIR)/log/$(2).log"; exit 1; }
endef

# run_check,COMMAND: a check whose report is the target; a failed check keeps
# its report beside the target's name, as .failed
define run_check
	@mkdir -p $(@D)
	@$(1) > $@.new 2>&1 || { cat $@.new; mv $@.new $(@:.txt=.failed); echo "handoff: $(BLOCK) check $(@F) failed"; exit 1; }
	@mv $@.new $@
	@echo "handoff: $(BLOCK) $(@F): $$(tail -1 $@)"
endef

handoff:
	@for file in $(addprefix $(HANDOFF_FINAL)/,$(BLOCK).odb $(BLOCK).def $(BLOCK).gds scan_chains.txt); do \
	  test -s $$file || { echo "handoff: $$file is missing; make final BLOCK=$(BLOCK) first"; exit 1; }; done
	@$(if $(HANDOFF_STRIP),test -s $(HANDOFF_BASE_PINS) \
	  || { echo "handoff: $(HANDOFF_BASE_PINS) is missing; make handoff BLOCK=$(HANDOFF_BASE_BLOCK) first"; exit 1; })
	@$(if $(HANDOFF_ECO),test -s $(HANDOFF_RELEASED_DEF) \
	  || { echo "handoff: $(HANDOFF_RELEASED_DEF) is missing; make final BLOCK=$(HANDOFF_FLOW_BLOCK) first"; exit 1; })
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/log
	@date -u +%Y-%m-%dT%H:%M:%SZ > $(HANDOFF_DIR)/log/started.txt
	$(MAKE) --no-print-directory -j 3 handoff-views BLOCK=$(BLOCK)
	$(MAKE) --no-print-directory -j 3 handoff-checks BLOCK=$(BLOCK)
	@for file in $(BLOCK).odb $(BLOCK).def $(BLOCK).gds; do cmp -s $(HANDOFF_FINAL)/$$file $(HANDOFF_DIR)/layout/$$file \
	  || { echo "handoff: $(HANDOFF_FINAL)/$$file changed during the run"; exit 1; }; done
	@cmp -s $(HANDOFF_FINAL)/scan_chains.txt $(HANDOFF_SCAN) || { echo "handoff: the final scan chains changed during the run"; exit 1; }
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --block $(BLOCK) --checks $(HANDOFF_DIR)/check \
	  --command "make handoff $(strip $(MAKEOVERRIDES))" --start $$(cat $(HANDOFF_DIR)/log/started.txt) \
	  --step "views=$(call handoff_version_key,layout,laypnr,$(PNR) -version)" \
	  --step "checks=$(call handoff_version_key,python,Python,$(PYTHON) --version)" \
	  $(addprefix --source ,$(addprefix $(HANDOFF_FINAL)/,$(BLOCK).odb $(BLOCK).def $(BLOCK).gds scan_chains.txt $(HANDOFF_STAMP)) \
	    $(foreach mode,$(HANDOFF_MODES),flow/constraints/$(HANDOFF_SDC_NAME).$(mode).sdc) \
	    $(if $(HANDOFF_STRIP),$(HANDOFF_BASE_PINS)) $(if $(HANDOFF_ECO),$(HANDOFF_RELEASED_DEF)))
	@echo "handoff: $(BLOCK) written to $(HANDOFF_DIR), manifest $(HANDOFF_DIR)/manifest.txt"

handoff-views: $(HANDOFF_LAYOUT) $(HANDOFF_SDCS) $(HANDOFF_BASE_VIEWS) $(HANDOFF_CORNER_VIEWS) $(HANDOFF_SCAN)

handoff-checks: $(HANDOFF_CHECKS)

# The routed database, DEF and GDS with its filler, as sign-off reads them.
# The final stage's files are no prerequisites, so that this never starts the
# layout; each run copies them afresh.
$(HANDOFF_DIR)/layout/$(BLOCK).%:
	@mkdir -p $(@D)
	cp $(HANDOFF_FINAL)/$(BLOCK).$* $@
	@cmp -s $(HANDOFF_FINAL)/$(BLOCK).$* $@

$(HANDOFF_SCAN):
	@mkdir -p $(@D)
	cp $(HANDOFF_FINAL)/scan_chains.txt $@

# the modes' constraints as committed, and the model's copy without a driving
# cell on the clock ports
$(HANDOFF_DIR)/sdc/$(HANDOFF_SDC_NAME).%.sdc: flow/constraints/$(HANDOFF_SDC_NAME).%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_MODEL_SDC): flow/constraints/$(HANDOFF_SDC_NAME).$(HANDOFF_MODEL_MODE).sdc scripts/handoff_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_sdc.py $< $@

# LEF abstract, netlists and pin placement, in one run of the layout tool
$(HANDOFF_BASE_VIEWS) &: $(HANDOFF_DIR)/layout/$(BLOCK).odb flow/lib/handoff.tcl
	$(call run_handoff,handoff,views)

# each corner in a layout tool run of its own: SPEF and timing model
$(HANDOFF_DIR)/lib/$(BLOCK).%.lib $(HANDOFF_DIR)/spef/$(BLOCK).%.spef: $(HANDOFF_DIR)/layout/$(BLOCK).odb $(HANDOFF_MODEL_SDC) \
  flow/lib/handoff_corner.tcl
	$(call run_handoff,handoff_corner,corner_$*,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_MODEL_SDC))

# checks, each view against what it came from
$(HANDOFF_DIR)/check/lef.txt: $(HANDOFF_DIR)/lef/$(BLOCK).lef $(HANDOFF_DIR)/layout/$(BLOCK).def scripts/check_handoff_lef.py
	$(call run_check,$(PYTHON) scripts/check_handoff_lef.py --def $(HANDOFF_DIR)/layout/$(BLOCK).def \
	  --abstract $(HANDOFF_DIR)/lef/$(BLOCK).lef $(HANDOFF_LEF_ARGS) $(addprefix --supply-layer ,$(HANDOFF_SUPPLY_LAYERS)))

$(HANDOFF_DIR)/check/pins.txt: $(HANDOFF_DIR)/pins/$(BLOCK).pins.def $(HANDOFF_DIR)/layout/$(BLOCK).def scripts/check_handoff_pins.py
	$(call run_check,$(PYTHON) scripts/check_handoff_pins.py --def $(HANDOFF_DIR)/layout/$(BLOCK).def \
	  --pins-def $(HANDOFF_DIR)/pins/$(BLOCK).pins.def --pins-table $(HANDOFF_DIR)/pins/$(BLOCK).pins.txt)

$(HANDOFF_DIR)/check/netlist.txt: $(HANDOFF_DIR)/netlist/$(BLOCK).v $(HANDOFF_DIR)/layout/$(BLOCK).def scripts/check_handoff_netlist.py
	$(call run_check,$(PYTHON) scripts/check_handoff_netlist.py --def $(HANDOFF_DIR)/layout/$(BLOCK).def \
	  --netlist $(HANDOFF_DIR)/netlist/$(BLOCK).v --routed-netlist $(HANDOFF_DIR)/netlist/$(BLOCK).routed.v $(HANDOFF_LEF_ARGS))

$(HANDOFF_DIR)/check/scan.txt: $(HANDOFF_SCAN) $(HANDOFF_DIR)/netlist/$(BLOCK).v scripts/check_handoff_scan.py
	$(call run_check,$(PYTHON) scripts/check_handoff_scan.py --chains $(HANDOFF_SCAN) \
	  --netlist $(HANDOFF_DIR)/netlist/$(BLOCK).v $(HANDOFF_LEF_ARGS))

$(HANDOFF_DIR)/check/spef.%.txt: $(HANDOFF_DIR)/spef/$(BLOCK).%.spef $(HANDOFF_DIR)/netlist/$(BLOCK).v scripts/check_handoff_spef.py
	$(call run_check,$(PYTHON) scripts/check_handoff_spef.py --spef $< --netlist $(HANDOFF_DIR)/netlist/$(BLOCK).v)

# the committed constraints on the netlist alone tell which ports are timed
# against which clock
$(HANDOFF_PORTS_SDC): $(HANDOFF_DIR)/netlist/$(BLOCK).v flow/constraints/$(HANDOFF_SDC_NAME).$(HANDOFF_MODEL_MODE).sdc \
  flow/lib/handoff_ports.tcl
	$(call run_handoff,handoff_ports,ports,HANDOFF_SDC=flow/constraints/$(HANDOFF_SDC_NAME).$(HANDOFF_MODEL_MODE).sdc \
	  HANDOFF_PORTS_SDC=$@)

# each corner's model against its netlist, constraints and the slower corner's model
define handoff_liberty_check
$(HANDOFF_DIR)/check/liberty.$(1).txt: $(HANDOFF_DIR)/lib/$(BLOCK).$(1).lib $(HANDOFF_PORTS_SDC) scripts/check_handoff_liberty.py \
  $(if $(HANDOFF_SLOWER_$(1)),$(HANDOFF_DIR)/lib/$(BLOCK).$(HANDOFF_SLOWER_$(1)).lib)
	$$(call run_check,$(PYTHON) scripts/check_handoff_liberty.py --liberty $(HANDOFF_DIR)/lib/$(BLOCK).$(1).lib \
	  --netlist $(HANDOFF_DIR)/netlist/$(BLOCK).v --sdc $(HANDOFF_PORTS_SDC) \
	  --model-sdc $(HANDOFF_DIR)/lib/$(BLOCK).$(HANDOFF_MODEL_MODE).$(1).sdc --corner-liberty $(call HANDOFF_CORNER_LIB,$(1)) \
	  $(if $(HANDOFF_SLOWER_$(1)),--slower $(HANDOFF_DIR)/lib/$(BLOCK).$(HANDOFF_SLOWER_$(1)).lib))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_check,$(corner))))

# the hand-off checks against corrupted copies of the base's views (about 3 minutes)
test-handoff:
	tests/scripts/test_handoff.sh

# the project's pin comparison, on the two revisions' pin files (DEFs of pins only)
$(HANDOFF_DIR)/check/pin_compare.txt: $(HANDOFF_DIR)/pins/$(BLOCK).pins.def scripts/pin_compare.py
	$(call run_check,$(PYTHON) scripts/pin_compare.py --north-clearance $(PIN_NORTH_CLEARANCE) $(HANDOFF_BASE_PINS) $(HANDOFF_DIR)/pins/$(BLOCK).pins.def)

# an ECO level keeps its released level's die and every signal pin
$(HANDOFF_DIR)/check/pins_kept.txt: $(HANDOFF_DIR)/pins/$(BLOCK).pins.def scripts/pin_compare.py
	$(call run_check,$(PYTHON) scripts/pin_compare.py --same-outline $(HANDOFF_RELEASED_DEF) $(HANDOFF_DIR)/pins/$(BLOCK).pins.def)

.DEFAULT_GOAL := $(HANDOFF_DEFAULT_GOAL)
