# Immediate ACK requests at a gap, made as an ECO on the released layouts.
# The frozen RTL, bench and model stay as they are: the patches in eco/ are
# applied to a copy under ECO_BUILD, which the ECO's synthesis and sign-off
# read through their own design description.

# Included anywhere, this file leaves the default goal as it was
eco_default_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3
ECO_BUILD ?= build/eco
ECO_SOURCE = $(ECO_BUILD)/src
ECO_DESIGN = $(ECO_BUILD)/design.json
# Applied in this order; patch names sort RTL before bench
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb model
ECO_FROZEN_SOURCES := $(shell find $(ECO_COPIED) -type f 2>/dev/null | LC_ALL=C sort)

# The netlist of the patched RTL, shared by both ECO levels
ECO_SYNTH_DIR ?= build/lapua_toe_eco/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/lapua_toe.v
# The released netlist, which make rebuilds from the frozen RTL
ECO_BASE_SYNTH_DIR ?= build/lapua_toe/synth
ECO_SDC = flow/constraints/lapua_toe.func.sdc

.PHONY: eco-source eco-synth eco-cells eco-synth-equivalence eco-force

# eco_stamp: the sums of the prerequisites' contents; the file is rewritten
# only when they change, so that dates alone never trigger a stage
define eco_stamp
	@mkdir -p $(@D)
	@{ echo "$(@F)"; sha256sum $(filter-out eco-force,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# The files listed in the ECO's design description
eco_design_files = $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)

# patched copy and its design description
$(ECO_BUILD)/source.sha: $(ECO_FROZEN_SOURCES) $(ECO_PATCHES) design.json eco/eco_design.py eco-force
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch in eco/"; exit 1; }
	$(eco_stamp)

$(ECO_DESIGN): $(ECO_BUILD)/source.sha
	@rm -rf $(ECO_SOURCE).new && mkdir -p $(ECO_SOURCE).new
	@cp -R $(ECO_COPIED) $(ECO_SOURCE).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-source: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_SOURCE).new < $$patch > $(ECO_BUILD)/patch.log 2>&1; \
	  status=$$?; sed 's/^/  /' $(ECO_BUILD)/patch.log; \
	  if [ $$status -ne 0 ]; then echo "eco-source: $$patch does not apply to the frozen sources"; exit 1; fi; \
	done
	@rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).new $(ECO_SOURCE)
	$(PYTHON) eco/eco_design.py design.json --source $(ECO_SOURCE) -o $@

eco-source: $(ECO_DESIGN)

# Synthesis of the patched RTL by the released flow's own rule, with the
# file list and folder overridden; it runs whenever the stamp changes.
ifndef ECO_SYNTHESIS
$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_DESIGN) tools/synth.tcl $(ECO_SDC) eco-force
	@mkdir -p $(@D)
	@{ echo "$(@F)"; sha256sum $(filter-out eco-force,$^) $$($(eco_design_files)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	@rm -f $@
	+@$(MAKE) --no-print-directory ECO_SYNTHESIS=1 SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  SYNTH_RTL="$$($(eco_design_files))" $(ECO_SYNTH_NETLIST) $(ECO_SYNTH_DIR)/cell_counts.txt
endif

eco-synth: $(ECO_SYNTH_NETLIST)

# Cells, flip-flops and area that the change adds to the synthesized netlist,
# counted by the project's cell count; areas are the synthesis reports',
# macros taken out.
define eco_synth_figures
	$(PYTHON) scripts/cell_count.py $(1)/lapua_toe.v > $(2) || { echo "eco-cells: cell count of $(1) failed"; exit 1; }
	@awk '$$3 == "cells" && NF == 3 {total = $$2} /fakeram/ {macros += $$2} \
	  /used for sequential elements/ {sequential = $$7} \
	  END {if (total == "" || sequential == "") exit 1; \
	    printf "cell_area_um2 %.3f\nsequential_area_um2 %.3f\n", total - macros, sequential}' \
	  $(1)/cell_usage.txt >> $(2) || { echo "eco-cells: no cell area in $(1)/cell_usage.txt"; exit 1; }
endef

# Units are marked where their module's file is patched. Both netlists are
# synthesized whole, so units that the patches leave alone can differ too.
$(ECO_SYNTH_DIR)/cell_delta.txt: $(ECO_SYNTH_NETLIST) $(ECO_BASE_SYNTH_DIR)/lapua_toe.v scripts/cell_count.py
	$(call eco_synth_figures,$(ECO_BASE_SYNTH_DIR),$(ECO_SYNTH_DIR)/cell_figures_released.txt)
	$(call eco_synth_figures,$(ECO_SYNTH_DIR),$(ECO_SYNTH_DIR)/cell_figures.txt)
	@patched=$$(for file in $(ECO_SOURCE)/rtl/*.sv; do \
	  module=$$(basename $$file .sv); cmp -s $$file rtl/$$module.sv || printf '%s ' $$module; done); \
	awk -v patched="$$patched" 'FNR == 1 {file++} \
	  NF == 2 && $$2 ~ /^[0-9.]+$$/ {value[file, $$1] = $$2; if (file == 1) order[++count] = $$1; next} \
	  NF == 4 && $$2 ~ /^[0-9]+$$/ {unit = $$1; cells[file, unit] = $$2; flops[file, unit] = $$4; \
	    if (!(unit in known)) {known[unit] = 1; units[++unit_count] = unit}} \
	  END { \
	    split(patched, modules, " "); for (i in modules) is_patched[modules[i]] = 1; \
	    printf "patched modules: %s\n\n", patched; \
	    printf "%-24s %12s %12s %12s\n", "figure", "released", "eco", "added"; \
	    for (i = 1; i <= count; i++) { \
	      key = order[i]; \
	      if (!((2, key) in value)) {print "eco-cells: no " key " for the ECO netlist" > "/dev/stderr"; exit 1} \
	      printf "%-24s %12s %12s %12s\n", key, value[1, key], value[2, key], \
	        (key ~ /area|pct/) ? sprintf("%+.3f", value[2, key] - value[1, key]) : sprintf("%+d", value[2, key] - value[1, key])} \
	    printf "\n%-40s %8s %8s\n", "unit", "cells", "flops"; \
	    for (i = 1; i <= unit_count; i++) { \
	      unit = units[i]; parts = split(unit, part, "."); module = part[parts]; sub(/^u_/, "", module); \
	      if (unit == "(top)") module = "lapua_toe"; \
	      added = cells[2, unit] - cells[1, unit]; more = flops[2, unit] - flops[1, unit]; \
	      if (added != 0 || more != 0) printf "%-40s %+8d %+8d %s\n", unit, added, more, (module in is_patched) ? "patched" : ""}}' \
	  $(ECO_SYNTH_DIR)/cell_figures_released.txt $(ECO_SYNTH_DIR)/cell_figures.txt > $@.new \
	  || { rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

eco-cells: $(ECO_SYNTH_DIR)/cell_delta.txt

# Equivalence of the ECO netlist with the patched RTL, by the released job
ECO_EQ_DIR ?= $(shell mkdir -p $(ECO_SYNTH_DIR) && cd $(ECO_SYNTH_DIR)/.. && pwd -P)/eqcheck

eco-synth-equivalence: $(ECO_SYNTH_NETLIST)
	+$(MAKE) --no-print-directory ECO_SYNTHESIS=1 SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  SYNTH_RTL="$$($(eco_design_files))" EQ_DIR=$(ECO_EQ_DIR) eqcheck-synth

.DEFAULT_GOAL := $(eco_default_goal)
