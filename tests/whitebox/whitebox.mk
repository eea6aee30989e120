# The bench's reset run with the white-box checks of the reset handover
# (tb/reset/whitebox.sv), which read signals inside the design and so stay
# out of sign-off's bench. Built unoptimized: the run is short.

VERILATOR ?= verilator
WHITEBOX_DIR ?= build/whitebox
WHITEBOX_THREADS ?= 4
WHITEBOX_SEED ?= 1
WHITEBOX_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
WHITEBOX_BENCH = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: bench-whitebox

bench-whitebox:
	@rm -rf $(WHITEBOX_DIR) && mkdir -p $(WHITEBOX_DIR)
	@date +%s > $(WHITEBOX_DIR)/start
	@echo "bench-whitebox: building"
	@$(VERILATOR) --binary --timing -O0 -j $(WHITEBOX_THREADS) --build-jobs $(WHITEBOX_THREADS) -Wno-fatal \
	  --top-module lapua_toe_tb -Itb $(WHITEBOX_RTL) $(WHITEBOX_BENCH) tb/reset/whitebox.sv tb/macros/*.sv tb/cells/*.sv \
	  --Mdir $(WHITEBOX_DIR)/obj -o bench > $(WHITEBOX_DIR)/build.log 2>&1 \
	  || { grep -m 20 -E "%Error" $(WHITEBOX_DIR)/build.log; echo "bench-whitebox: build failed, see $(WHITEBOX_DIR)/build.log"; exit 1; }
	@echo "bench-whitebox: reset run, seed $(WHITEBOX_SEED)"
	@$(WHITEBOX_DIR)/obj/bench +verilator+seed+$(WHITEBOX_SEED) +test=reset +period_ns=1 > $(WHITEBOX_DIR)/run.log 2>&1; \
	  status=$$?; grep -E "white-box|BENCH" $(WHITEBOX_DIR)/run.log | tail -20; \
	  echo "bench-whitebox: $$(( $$(date +%s) - $$(cat $(WHITEBOX_DIR)/start) )) s"; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(WHITEBOX_DIR)/run.log \
	  && grep -q "^white-box: checks reached" $(WHITEBOX_DIR)/run.log
