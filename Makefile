# Lapua-TOE build

BLOCK ?= lapua_toe
BUILD = build/$(BLOCK)
# The strip revision reimplements the base's scan-inserted netlist
NETLIST_lapua_toe = build/lapua_toe/synth/lapua_toe.v
NETLIST_lapua_toe_strip = build/lapua_toe/place/lapua_toe.v
NETLIST ?= $(NETLIST_$(BLOCK))
SDC ?= flow/constraints/lapua_toe.func.sdc
PYTHON ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

include $(wildcard tools/*.mk)
include $(wildcard tests/*/*.mk)
include model/murphi/model.mk
include $(wildcard eco/*.mk)

.DELETE_ON_ERROR:

.PHONY: measure connectivity clock-picture doc-images bench bench-eco ci-eco-bench mutants coverage ci ci-bench ci-mutants ci-coverage ci-whitebox ci-flow signoff signoff-build release release-views test-scripts-slow floorplan floorplan-db place cts route eco final layout-targets final-targets place-early layout-checks layout-picture floorplan-picture pin-compare test-scripts FORCE

# Content stamps: a stage reruns when the sum of its inputs' contents
# changes; the stamp file is rewritten only then, so dates alone never
# trigger a stage.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(BLOCK) $(NETLIST) $(SDC)$(if $(filter-out 1.1,$(FLOW_GENERATION)), generation $(FLOW_GENERATION))"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# floorplan
FLOORPLAN_SCRIPTS = flow/lib/common.tcl flow/lib/outline.tcl flow/lib/pdn.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl \
  flow/lapua_toe/setup.tcl flow/lapua_toe/floorplan.tcl \
  $(wildcard flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/floorplan.tcl)
FLOORPLAN_DB = $(BUILD)/floorplan/$(BLOCK).odb

# the frozen outlines (width and height, um), from the settings
DIE_lapua_toe := $(shell sed -n 's/^set design(die_size) {\([0-9.]*\) \([0-9.]*\)}.*/\1 \2/p' flow/lapua_toe/setup.tcl)
DIE_lapua_toe_strip := $(shell sed -n 's/^set design(strip_die_size) {\([0-9.]*\) \([0-9.]*\)}.*/\1 \2/p' flow/lapua_toe_strip/setup.tcl)

# what the strip revision takes from the base: netlist and chains
BASE_INPUTS_lapua_toe_strip = build/lapua_toe/place/lapua_toe.v \
  build/lapua_toe/place/scan_chains.txt
ifeq ($(BLOCK),lapua_toe_strip)
$(BASE_INPUTS_lapua_toe_strip) &: FORCE
	$(MAKE) BLOCK=lapua_toe build/lapua_toe/place/lapua_toe.odb
endif

$(BUILD)/floorplan/inputs.sha: $(NETLIST) $(SDC) $(FLOORPLAN_SCRIPTS) $(BASE_INPUTS_$(BLOCK)) FORCE
	$(content_stamp)

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan)

floorplan: $(FLOORPLAN_DB) $(BUILD)/floorplan/utilization.txt
floorplan-db: $(FLOORPLAN_DB)

# utilization: standard-cell area over the placeable area of the frozen
# outline, reported; the layout targets hold the outline itself
UTILIZATION_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
UTILIZATION_ARGS = --core-margin 2.16 1.08 1.08 1.08 --halo 2.7 0.54 --min-width 14 \
  --scan-twin DFFHQNx1=SDFHx1 --scan-twin DFFHQNx2=SDFHx2 --scan-twin DFFHQNx3=SDFHx3
UTILIZATION_TARGET_lapua_toe = 40
UTILIZATION_TARGET_lapua_toe_strip = 48
# The strip revision must start at 48% or more; its strip is the fewest whole
# rows that reach it, so the figure lies just above.
UTILIZATION_FLOOR_lapua_toe_strip = 48

$(BUILD)/floorplan/utilization.txt: $(FLOORPLAN_DB) scripts/utilization.py
	$(PYTHON) scripts/utilization.py --def $(BUILD)/floorplan/$(BLOCK).def $(addprefix --lef ,$(UTILIZATION_LEFS)) \
	  $(UTILIZATION_ARGS) $(if $(UTILIZATION_FLOOR_$(BLOCK)),--floor $(UTILIZATION_FLOOR_$(BLOCK))) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# placement
PLACE_SCRIPTS = flow/lib/common.tcl flow/lib/scan.tcl flow/lib/timing.tcl flow/lib/place.tcl flow/lapua_toe/setup.tcl $(wildcard flow/$(BLOCK)/setup.tcl)
PLACE_DB = $(BUILD)/place/$(BLOCK).odb

$(BUILD)/place/inputs.sha: $(FLOORPLAN_DB) $(SDC) $(PLACE_SCRIPTS) $(BASE_INPUTS_$(BLOCK)) FORCE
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

# clock trees and repair at both corners
CTS_SCRIPTS = flow/lib/common.tcl flow/lib/scan.tcl flow/lib/timing.tcl flow/lib/cts.tcl flow/lib/outline.tcl flow/lib/clock_top.tcl flow/lib/hb_census.tcl flow/lapua_toe/setup.tcl flow/lapua_toe/clock.tcl \
  $(wildcard flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/clock.tcl)
CTS_DB = $(BUILD)/cts/$(BLOCK).odb

$(BUILD)/cts/inputs.sha: $(PLACE_DB) $(SDC) $(CTS_SCRIPTS) FORCE
	$(content_stamp)

$(CTS_DB): $(BUILD)/cts/inputs.sha
	$(call run_stage,cts)

cts: $(CTS_DB)

# global and detailed routing
ROUTE_SCRIPTS = flow/lib/common.tcl flow/lib/timing.tcl flow/lib/route.tcl flow/lib/hb_census.tcl flow/lapua_toe/setup.tcl flow/lapua_toe/clock.tcl \
  flow/lapua_toe/eco.tcl $(wildcard flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/eco.tcl)
ROUTE_DB = $(BUILD)/route/$(BLOCK).odb

$(BUILD)/route/inputs.sha: $(CTS_DB) $(SDC) $(ROUTE_SCRIPTS) FORCE
	$(content_stamp)

$(ROUTE_DB): $(BUILD)/route/inputs.sha
	$(call run_stage,route)

route: $(ROUTE_DB)

# repair on the routed design
ECO_SCRIPTS = flow/lib/common.tcl flow/lib/timing.tcl flow/lib/eco.tcl flow/lib/hb_census.tcl flow/lapua_toe/setup.tcl flow/lapua_toe/clock.tcl \
  flow/lapua_toe/eco.tcl $(wildcard flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/eco.tcl)
ECO_DB = $(BUILD)/eco/$(BLOCK).odb

$(BUILD)/eco/inputs.sha: $(ROUTE_DB) $(SDC) $(ECO_SCRIPTS) FORCE
	$(content_stamp)

$(ECO_DB): $(BUILD)/eco/inputs.sha
	$(call run_stage,eco)

eco: $(ECO_DB)

# filler, final database, DEF, netlist, GDS and parasitics
FINAL_SCRIPTS = flow/lib/common.tcl flow/lib/timing.tcl flow/lib/final.tcl flow/lib/hb_census.tcl flow/lapua_toe/setup.tcl flow/lapua_toe/clock.tcl \
  $(wildcard flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/clock.tcl)
FINAL_DB = $(BUILD)/final/$(BLOCK).odb

$(BUILD)/final/inputs.sha: $(ECO_DB) $(SDC) $(FINAL_SCRIPTS) FORCE
	$(content_stamp)

$(FINAL_DB): $(BUILD)/final/inputs.sha
	$(call run_stage,final)

final: $(FINAL_DB)

# insertion delay and skew of each tree over every register and macro clock
# pin, and the routed wire length
$(BUILD)/final/measure.txt: $(FINAL_DB) flow/lib/measure.tcl flow/lib/clock_top.tcl flow/lib/hb_census.tcl flow/lib/outline.tcl
	$(call run_measure,measure)
	@cat $@

measure: $(BUILD)/final/measure.txt

# pictures; the floorplan's shows the supply grid
$(BUILD)/place/$(BLOCK).png: $(PLACE_DB) scripts/layout_picture
	scripts/layout_picture $(BUILD)/place/$(BLOCK).def $@ $(UTILIZATION_LEFS)

$(BUILD)/floorplan/$(BLOCK).png: $(FLOORPLAN_DB) scripts/layout_picture
	scripts/layout_picture --supply $(BUILD)/floorplan/$(BLOCK).def $@ $(UTILIZATION_LEFS)

layout-picture: $(BUILD)/place/$(BLOCK).png

# the routed layouts' pictures kept in doc/images
doc-images:
	PICTURE_WIDTH=1000 scripts/layout_picture build/lapua_toe/final/lapua_toe.def doc/images/lapua_toe.png $(UTILIZATION_LEFS)
	PICTURE_WIDTH=1000 scripts/layout_picture build/lapua_toe_strip/final/lapua_toe_strip.def doc/images/lapua_toe_strip.png $(UTILIZATION_LEFS)
floorplan-picture: $(BUILD)/floorplan/$(BLOCK).png

# the top of the clk tree over the floorplan, three levels deep, with the
# regions' edges as the floorplan stage's log gives them (a Python with the
# klayout module draws it): make clock-picture BLOCK=... CLOCK_PICTURE=FILE.png
CLOCK_PICTURE ?= $(BUILD)/final/clock_top.png
CLOCK_PICTURE_LOG = $(BUILD)/floorplan/floorplan.log
clock-picture: $(FINAL_DB)
	@middle=$$(sed -n 's/^outline: middle channel \([0-9.]*\) to \([0-9.]*\) um.*/\1 \2/p' $(CLOCK_PICTURE_LOG)); \
	band=$$(sed -n 's/^outline: band \([0-9.]*\) to .*/\1/p' $(CLOCK_PICTURE_LOG)); \
	east=$$(sed -n 's/^outline: east block \([0-9.]*\) to .*/\1/p' $(CLOCK_PICTURE_LOG)); \
	test -n "$$middle" -a -n "$$band" -a -n "$$east" || { echo "clock-picture: no outline figures in $(CLOCK_PICTURE_LOG)"; exit 1; }; \
	$(ECO_PICTURE_PYTHON) scripts/clock_tree_picture.py --def $(BUILD)/final/$(BLOCK).def \
	  $(addprefix --lef ,$(ECO_PICTURE_LEFS)) --port clk --levels 3 --middle $$middle --band-y0 $$band \
	  --east-x0 $$east --width 1200 -o $(CLOCK_PICTURE)

# pins of the two outlines
# West and east pins keep the base's tracks, up to design(side_pin_top), and
# must end at least 1.0 um below the strip revision's north edge. Under the
# 37-row strip the highest of them end about 1.2 um below it; 1.0 um still
# keeps a pin shape and its access off the edge, where the top's strip begins.
PIN_NORTH_CLEARANCE = 1.0

# The comparison needs only the two databases, not their utilization checks
pin-compare:
	$(MAKE) floorplan-db BLOCK=lapua_toe
	$(MAKE) floorplan-db BLOCK=lapua_toe_strip
	$(PYTHON) scripts/pin_compare.py --north-clearance $(PIN_NORTH_CLEARANCE) \
	  build/lapua_toe/floorplan/lapua_toe.def build/lapua_toe_strip/floorplan/lapua_toe_strip.def

# sign-off's early checks (constraints and taps) on the placed design
place-early: $(PLACE_DB)
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/place/$(BLOCK).def --out $(BUILD)/place/early -j 4

# the placed design and the flow's settings against the floorplan and scan targets
LAYOUT_TARGET_ARGS = --core-margin 2.16 1.08 1.08 1.08 --halo 2.7 0.54 --min-width 14 \
  --target $(UTILIZATION_TARGET_$(BLOCK)) $(if $(UTILIZATION_FLOOR_$(BLOCK)),--floor $(UTILIZATION_FLOOR_$(BLOCK))) \
  --die $(DIE_$(BLOCK)) --chains-expected 8 --top-layer M7

layout-targets: $(PLACE_DB)
	$(PYTHON) scripts/check_layout_targets.py --def $(BUILD)/place/$(BLOCK).def \
	  --floorplan-def $(BUILD)/floorplan/$(BLOCK).def --chains $(BUILD)/place/scan_chains.txt \
	  --settings flow/$(BLOCK)/setup.tcl $(addprefix --lef ,$(UTILIZATION_LEFS)) $(LAYOUT_TARGET_ARGS)

# the same targets on the routed layout, whose signal wires must stay on M1 to M7;
# from flow generation 1.3 every HB delay cell must come from hold repair
HB_RECORD_CHECK = $(if $(filter-out 1.1,$(FLOW_GENERATION)),--hb-record $(1))
final-targets: $(FINAL_DB)
	$(PYTHON) scripts/check_layout_targets.py --def $(BUILD)/final/$(BLOCK).def \
	  --floorplan-def $(BUILD)/floorplan/$(BLOCK).def --chains $(BUILD)/final/scan_chains.txt \
	  --settings flow/$(BLOCK)/setup.tcl $(addprefix --lef ,$(UTILIZATION_LEFS)) $(LAYOUT_TARGET_ARGS) \
	  $(call HB_RECORD_CHECK,$(BUILD)/final/hb_cells.txt)

# layout part of the checks on every landing
layout-checks: test-scripts
	$(MAKE) floorplan place
	$(MAKE) layout-targets
	$(MAKE) pin-compare
	$(MAKE) place-early

# every layout stage's netlist against the synthesized one, logic cell by cell
connectivity:
	for stage in floorplan place cts route eco final; do \
	  echo "connectivity: $(BLOCK) $$stage"; \
	  $(PYTHON) scripts/netlist_connectivity.py build/lapua_toe/synth/lapua_toe.v $(BUILD)/$$stage/$(BLOCK).v || exit 1; \
	done

# the project's own scripts, seen to fail on bad inputs
test-scripts:
	tests/scripts/test_netlist_connectivity.sh
	tests/scripts/test_utilization.sh
	tests/scripts/test_pin_compare.sh
	tests/scripts/test_layout_identity.sh
	tests/scripts/test_check_layout_targets.sh
	tests/scripts/test_cell_count.sh
	tests/scripts/test_reset_x.sh
	tests/scripts/test_eco_net_diff.sh
	tests/scripts/test_hb_census.sh

# the flush test's own failure cases take about eight minutes
test-scripts-slow:
	tests/scripts/test_scan_flush.sh

# sign-off's function and lock checks on the RTL and the bench
SIGNOFF_JOBS ?= 8
bench:
	signoff run signoff/lapua_toe.toml --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

# the ECO levels' bench: the patched RTL with the patched bench and model
bench-eco: eco-source
	signoff run signoff/lapua_toe_eco.toml --only lock,design,bench --out build/signoff/bench_eco -j $(SIGNOFF_JOBS)

mutants:
	signoff run signoff/lapua_toe.toml --only mutants --out build/signoff/mutants -j $(SIGNOFF_JOBS)

coverage:
	signoff run signoff/lapua_toe.toml --only coverage --out build/signoff/coverage -j $(SIGNOFF_JOBS)

# every landing: bench, mutants and coverage, synthesis with its equivalence
# and early sign-off, the flow through placement with its target checks and
# the placed netlist's equivalence, the scan flush and the project's own
# scripts, the unit benches. Seven streams in five, sized to the machine
# (CI_CORES, nproc's count): the short ones (unit benches, white-box reset
# run, flow) run one after another in one stream of CI_SHORT_JOBS threads,
# the flow at its own pinned thread counts (4, placement 8); sign-off's four
# simulation checks run beside it and share the other cores, longest first
# (mutants, coverage, bench, ECO bench), each taking its share of the cores
# still free rounded up, and at least one. Each step's log is printed whole
# when it ends, with its time.
CI_CORES ?= $(shell nproc)
CI_SHORT_JOBS ?= 4
CI_SHORT_STREAMS = ci-unit ci-whitebox ci-flow
CI_SPLIT = $(shell n=$$(( $(CI_CORES) - $(CI_SHORT_JOBS) )); k=4; \
  while [ $$k -gt 0 ]; do j=$$(( (n + k - 1) / k )); [ $$j -ge 1 ] || j=1; \
  echo $$j; n=$$(( n - j )); k=$$(( k - 1 )); done)
CI_MUTANTS_JOBS ?= $(word 1,$(CI_SPLIT))
CI_COVERAGE_JOBS ?= $(word 2,$(CI_SPLIT))
CI_BENCH_JOBS ?= $(word 3,$(CI_SPLIT))
CI_ECO_BENCH_JOBS ?= $(word 4,$(CI_SPLIT))
ci:
	@for n in "$(CI_CORES)" "$(CI_SHORT_JOBS)" "$(CI_MUTANTS_JOBS)" "$(CI_COVERAGE_JOBS)" "$(CI_BENCH_JOBS)" "$(CI_ECO_BENCH_JOBS)"; do \
	  case "$$n" in ''|*[!0-9]*|0) echo "ci: no thread count ('$$n'); CI_CORES is '$(CI_CORES)'"; exit 1;; esac; done
	@echo "ci: $(CI_CORES) cores; threads: mutants $(CI_MUTANTS_JOBS), coverage $(CI_COVERAGE_JOBS), bench $(CI_BENCH_JOBS), ECO bench $(CI_ECO_BENCH_JOBS), and $(CI_SHORT_JOBS) for $(CI_SHORT_STREAMS) one after another"
	@total=$$(( $(CI_MUTANTS_JOBS) + $(CI_COVERAGE_JOBS) + $(CI_BENCH_JOBS) + $(CI_ECO_BENCH_JOBS) + $(CI_SHORT_JOBS) )); \
	  [ $$total -le $(CI_CORES) ] || echo "ci: note: $$total threads on $(CI_CORES) cores"
	$(MAKE) --output-sync=target -j 5 ci-mutants ci-coverage ci-bench ci-eco-bench ci-short \
	  CI_MUTANTS_JOBS=$(CI_MUTANTS_JOBS) CI_COVERAGE_JOBS=$(CI_COVERAGE_JOBS) CI_BENCH_JOBS=$(CI_BENCH_JOBS) \
	  CI_ECO_BENCH_JOBS=$(CI_ECO_BENCH_JOBS) CI_SHORT_JOBS=$(CI_SHORT_JOBS)
	@echo "ci: every step passed"

# the short streams one after another; each runs even if one before failed
.PHONY: ci-short
ci-short:
	@mkdir -p build && date +%s > build/ci-short.start
	@status=0; for s in $(CI_SHORT_STREAMS); do $(MAKE) $$s SIGNOFF_JOBS=$(CI_SHORT_JOBS) UNIT_THREADS=$(CI_SHORT_JOBS) || { echo "ci: $$s failed"; status=1; }; done; \
	  echo "ci: short streams $$(( $$(date +%s) - $$(cat build/ci-short.start) )) s"; exit $$status

ci-bench:
	@mkdir -p build && date +%s > build/ci-bench.start
	$(MAKE) bench SIGNOFF_JOBS=$(CI_BENCH_JOBS)
	@echo "ci: bench $$(( $$(date +%s) - $$(cat build/ci-bench.start) )) s"

ci-eco-bench:
	@mkdir -p build && date +%s > build/ci-eco-bench.start
	$(MAKE) bench-eco SIGNOFF_JOBS=$(CI_ECO_BENCH_JOBS)
	@echo "ci: ECO bench $$(( $$(date +%s) - $$(cat build/ci-eco-bench.start) )) s"

ci-mutants:
	@mkdir -p build && date +%s > build/ci-mutants.start
	$(MAKE) mutants SIGNOFF_JOBS=$(CI_MUTANTS_JOBS)
	@echo "ci: mutants $$(( $$(date +%s) - $$(cat build/ci-mutants.start) )) s"

ci-coverage:
	@mkdir -p build && date +%s > build/ci-coverage.start
	$(MAKE) coverage SIGNOFF_JOBS=$(CI_COVERAGE_JOBS)
	@echo "ci: coverage $$(( $$(date +%s) - $$(cat build/ci-coverage.start) )) s"

ci-whitebox:
	@mkdir -p build && date +%s > build/ci-whitebox.start
	$(MAKE) bench-whitebox WHITEBOX_THREADS=$(CI_SHORT_JOBS)
	@echo "ci: white-box $$(( $$(date +%s) - $$(cat build/ci-whitebox.start) )) s"

ci-flow:
	@mkdir -p build && date +%s > build/ci-flow.start
	$(MAKE) synth
	$(MAKE) synth-early
	$(MAKE) synth-equivalence
	$(MAKE) test-scripts
	tests/scripts/test_equivalence.sh
	$(MAKE) place
	$(MAKE) layout-targets
	$(PYTHON) scripts/netlist_connectivity.py build/lapua_toe/synth/lapua_toe.v build/lapua_toe/place/lapua_toe.v
	$(MAKE) place-early
	$(MAKE) place-equivalence
	$(MAKE) scan-flush
	$(MAKE) reset-x
	@echo "ci: flow $$(( $$(date +%s) - $$(cat build/ci-flow.start) )) s"

# the whole sign-off of every level, from a clean checkout to GDS: both
# revisions' layouts, their ECO levels, the project's scripts, then the whole
# sign-off runs, two side by side (SIGNOFF_JOBS threads each)
signoff: signoff-build
	$(MAKE) -j2 signoff-run-lapua_toe signoff-run-lapua_toe_strip
	$(MAKE) -j2 signoff-run-lapua_toe_eco signoff-run-lapua_toe_strip_eco

signoff-build:
	$(MAKE) final BLOCK=lapua_toe
	$(MAKE) final BLOCK=lapua_toe_strip
	$(MAKE) pin-compare
	$(MAKE) final-targets BLOCK=lapua_toe
	$(MAKE) final-targets BLOCK=lapua_toe_strip
	$(MAKE) measure BLOCK=lapua_toe
	$(MAKE) measure BLOCK=lapua_toe_strip
	$(MAKE) connectivity BLOCK=lapua_toe
	$(MAKE) connectivity BLOCK=lapua_toe_strip
	$(MAKE) scan-flush SCAN_NETLIST=build/lapua_toe/final/lapua_toe.v SCAN_DIR=build/dft/scan_final
	$(MAKE) scan-flush SCAN_NETLIST=build/lapua_toe_strip/final/lapua_toe_strip.v SCAN_DIR=build/dft/scan_final_strip
	$(MAKE) reset-x
	$(MAKE) eco-checks

# SIGNOFF_RUN_FLAGS=--release runs the release bars (nothing may be open)
SIGNOFF_RUN_FLAGS ?=
signoff-run-%:
	signoff run signoff/$*.toml $(SIGNOFF_RUN_FLAGS) --out build/signoff/$* -j $(SIGNOFF_JOBS)

# release 2.0: the same build and the hand-off views of every level; the four
# layouts must be those that the recording runs signed off, byte for byte
# (RELEASE_LAYOUTS, sha256 of each database, DEF and GDS), and all four levels
# take whole sign-off runs with the release bars, two at a time
RELEASE_LAYOUTS = runs/release-2.0/layouts.sha256
RELEASED_LEVELS = lapua_toe lapua_toe_strip
# (make release-views is the part before the sign-off runs)
release-views: signoff-build
	for level in $(RELEASED_LEVELS) $(ECO_LEVELS); do $(MAKE) handoff BLOCK=$$level || exit 1; done
	test -f $(RELEASE_LAYOUTS) || { echo "release: no $(RELEASE_LAYOUTS)"; exit 1; }
	grep -v '^#' $(RELEASE_LAYOUTS) | sha256sum --strict -c -

release: release-views
	$(MAKE) -j2 signoff-run-lapua_toe signoff-run-lapua_toe_strip SIGNOFF_RUN_FLAGS=--release
	$(MAKE) -j2 signoff-run-lapua_toe_eco signoff-run-lapua_toe_strip_eco SIGNOFF_RUN_FLAGS=--release
