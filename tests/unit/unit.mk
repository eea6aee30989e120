# Unit benches of rx_pipe, ctrl_path and out_path (tb/unit) on the design's
# RTL with the macro and clock-gate models, each at every seed of UNIT_SEEDS,
# judged against the list of known misses. The simulator (SIM) is set in
# tools/sim.mk.

PYTHON ?= python3
UNIT_DIR ?= build/unit
UNIT_THREADS ?= 4
UNIT_SEEDS ?= 1 2 3
UNIT_BENCHES = rx_pipe_tb ctrl_path_tb out_path_tb
UNIT_KNOWN_MISSES ?= tests/unit/known_misses.txt
UNIT_MODELS = tb/macros/fakeram_256x128.sv tb/macros/fakeram7_256x256.sv tb/cells/ICGx1_ASAP7_75t_L.sv
# UNIT_REPLACE takes FILE=COPY words to run a changed copy of an RTL file
UNIT_REPLACE ?=

.PHONY: unit ci-unit

# Every run goes ahead even when one before it failed; the verdict comes last
unit:
	@rm -rf $(UNIT_DIR) && mkdir -p $(UNIT_DIR)
	@date +%s > $(UNIT_DIR)/start
	@runs=""; \
	for bench in $(UNIT_BENCHES); do \
	  for seed in $(UNIT_SEEDS); do \
	    run=$(UNIT_DIR)/$$bench/seed$$seed; \
	    mkdir -p $$run; \
	    echo "unit: $$bench, seed $$seed"; \
	    if $(PYTHON) tests/reset_x/file_list.py --design design.json $(addprefix --replace ,$(UNIT_REPLACE)) \
	        $(UNIT_MODELS) tb/unit/$$bench.sv > $$run/files.f; then \
	      $(SIM) sim -f $$run/files.f --top $$bench --seed $$seed --timescale 1ns/1ps \
	        --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) > $$run/sim.log 2>&1; \
	      status=$$?; \
	    else \
	      status=file-list; \
	    fi; \
	    runs="$$runs --run $$bench $$seed $$status $$run/sim.log"; \
	  done; \
	done; \
	$(PYTHON) tests/unit/unit_verdict.py --known $(UNIT_KNOWN_MISSES) $$runs; \
	status=$$?; \
	echo "unit: $$(( $$(date +%s) - $$(cat $(UNIT_DIR)/start) )) s"; \
	exit $$status

ci-unit:
	@mkdir -p build && date +%s > build/ci-unit.start
	$(MAKE) unit
	@echo "ci: unit benches $$(( $$(date +%s) - $$(cat build/ci-unit.start) )) s"
