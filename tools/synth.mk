# Synthesis, its early sign-off and the equivalence job

SYNTH ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_THREADS ?= 4
# NAME=VALUE words for the top's parameters, such as OOO_ENTRIES=12; "-" keeps the RTL's
SYNTH_PARAMETERS ?= -
SYNTH_DIR = build/lapua_toe/synth
SYNTH_NETLIST = $(SYNTH_DIR)/lapua_toe.v
SYNTH_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC = flow/constraints/lapua_toe.func.sdc
SYNTH_MAX_SLVT_PCT = 28

.PHONY: synth synth-early eqcheck-synth synth-equivalence

synth: $(SYNTH_DIR)/cell_counts.txt

# The netlist is written only by a run that ends without error
$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_RTL) $(SYNTH_SDC) design.json
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: lapua_toe ($(SYNTH_PARAMETERS))"
	@rm -rf $(SYNTH_DIR)/stages
	@$(SYNTH) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) "$(SYNTH_PARAMETERS)" $(SYNTH_RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { grep -E "ERROR|FLOW-04" $(SYNTH_DIR)/synth.log | tail -20; echo "synthesis failed, see $(SYNTH_DIR)/synth.log"; exit 1; }
	@grep -E "FLOW-040|FLOW-042|FLOW-046" $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/cell_counts.txt: $(SYNTH_NETLIST) scripts/cell_count.py
	$(PYTHON) scripts/cell_count.py --max-slvt $(SYNTH_MAX_SLVT_PCT) $(SYNTH_NETLIST) > $@.new
	@mv $@.new $@
	@cat $@

# Constraints of both modes on the synthesized netlist
synth-early: $(SYNTH_NETLIST)
	signoff run signoff/lapua_toe.toml --early $(SYNTH_NETLIST) --out build/lapua_toe/synth_early -j $(SYNTH_THREADS)

# Equivalence of the synthesized netlist with the RTL. The checker refuses
# paths through symbolic links and inputs in its own folder, so the job runs
# in the resolved build folder with its inputs copied one folder below.
EQ_DIR = $(abspath $(realpath build))/lapua_toe/eqcheck
EQ_LIB_DIR = /opt/orfs/flow/platforms/asap7/lib/NLDM
EQ_LIBS = $(sort $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
  $(sort $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
  $(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeram7_256x256.lib
EQ_WALL_S ?= 3600

eqcheck-synth: $(SYNTH_NETLIST)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp $(SYNTH_NETLIST) $(EQ_DIR)/in/lapua_toe.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(SYNTH) ref --top lapua_toe $(addprefix --lib ,$(EQ_LIBS)) $(if $(filter-out -,$(SYNTH_PARAMETERS)),$(addprefix -G,$(SYNTH_PARAMETERS))) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(SYNTH_RTL) > $(EQ_DIR)/ref.log 2>&1
	tools/eqcheck_job.sh $(EQ_DIR) $(EQ_WALL_S) $(SYNTH_THREADS) $(EQ_LIBS)
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -20 eqcheck.log; echo "eqcheck exit $$status"; test $$status -eq 0

# the name the top Makefile uses
synth-equivalence: eqcheck-synth
