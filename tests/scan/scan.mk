# Scan chain flush of the stitched netlist, and the four-state reset test

PYTHON ?= python3
VERILATOR ?= verilator
DFT_THREADS ?= 4
DFT_DIR = build/dft

# scan flush: netlist and chain file default to the placed base revision
SCAN_NETLIST ?= build/lapua_toe/place/lapua_toe.v
SCAN_CHAINS ?= $(dir $(SCAN_NETLIST))scan_chains.txt
SCAN_DIR ?= $(DFT_DIR)/scan
SCAN_SEED ?= 7
SCAN_LIB_DIR = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
SCAN_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(sort $(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_$(group)_*LVT_TT_nldm_*.lib*)))
# the run is a few thousand cycles, so unoptimized C++ builds several times faster and costs nothing
SCAN_CXX_FLAGS = -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
MACRO_MODELS = tb/macros/fakeram_256x128.sv tb/macros/fakeram7_256x256.sv

.PHONY: scan-flush reset-x

# Both inputs are copied first, so that a layout run writing them meanwhile
# can't mix two versions into one test.
scan-flush:
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)/input
	@date +%s > $(SCAN_DIR)/start
	cp $(SCAN_NETLIST) $(SCAN_DIR)/input/netlist.v
	cp $(SCAN_CHAINS) $(SCAN_DIR)/input/scan_chains.txt
	$(PYTHON) scripts/cell_models.py --netlist $(SCAN_DIR)/input/netlist.v $(addprefix --lib ,$(SCAN_LIBS)) \
	  --provided fakeram_256x128 --provided fakeram7_256x256 -o $(SCAN_DIR)/cells.v
	$(PYTHON) tests/scan/scan_bench.py --netlist $(SCAN_DIR)/input/netlist.v --chains $(SCAN_DIR)/input/scan_chains.txt \
	  -o $(SCAN_DIR)/scan_chains.svh
	@echo "scan flush: building"
	@$(VERILATOR) --binary --timing -j $(DFT_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN $(SCAN_CXX_FLAGS) \
	  --x-initial unique --x-assign unique --top-module scan_flush_tb -I$(SCAN_DIR) --Mdir $(SCAN_DIR)/obj -o scan_flush \
	  $(SCAN_DIR)/cells.v $(MACRO_MODELS) $(SCAN_DIR)/input/netlist.v tests/scan/scan_flush_tb.sv > $(SCAN_DIR)/build.log 2>&1 \
	  || { grep -m 20 -E "%Error" $(SCAN_DIR)/build.log; echo "scan flush: build failed, see $(SCAN_DIR)/build.log"; exit 1; }
	@echo "scan flush: shifting"
	@$(SCAN_DIR)/obj/scan_flush +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) > $(SCAN_DIR)/run.raw 2>&1; \
	  status=$$?; $(PYTHON) tests/scan/scan_bench.py --chains $(SCAN_DIR)/input/scan_chains.txt --annotate $(SCAN_DIR)/run.raw \
	  > $(SCAN_DIR)/run.log || status=1; cat $(SCAN_DIR)/run.log; \
	  echo "scan flush: $(SCAN_NETLIST), $$(( $$(date +%s) - $$(cat $(SCAN_DIR)/start) )) s"; \
	  test $$status -eq 0 && grep -q "^SCAN FLUSH PASS" $(SCAN_DIR)/run.log

# reset test: RESET_X_REPLACE takes FILE=COPY words to run a changed copy of an RTL file
RESET_X_DIR ?= $(DFT_DIR)/reset_x
RESET_X_REPLACE ?=
# the design description: the released RTL, or an ECO level's patched copy (build/eco/design.json)
RESET_X_DESIGN ?= design.json

reset-x:
	@rm -rf $(RESET_X_DIR) && mkdir -p $(RESET_X_DIR)
	@date +%s > $(RESET_X_DIR)/start
	$(PYTHON) tests/reset_x/file_list.py --design $(RESET_X_DESIGN) $(addprefix --replace ,$(RESET_X_REPLACE)) \
	  tb/cells/ICGx1_ASAP7_75t_L.sv $(MACRO_MODELS) tests/reset_x/reset_x_tb.sv > $(RESET_X_DIR)/files.f
	$(call sim_four_state,$(RESET_X_DIR)/files.f,reset_x_tb,$(RESET_X_DIR)/sim.log)
	@grep -q "^RESET X PASS" $(RESET_X_DIR)/sim.log
	@echo "reset-x: $$(( $$(date +%s) - $$(cat $(RESET_X_DIR)/start) )) s"
