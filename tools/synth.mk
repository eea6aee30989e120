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

.PHONY: synth synth-early eqcheck-synth synth-equivalence place-equivalence equivalence-case-netlist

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

# Equivalence of a netlist with the RTL. The checker refuses paths through
# symbolic links and inputs in its own folder, so each job runs in a folder of
# the resolved build folder with its inputs copied one folder below.
EQ_ROOT = $(shell mkdir -p build && cd build && pwd -P)
EQ_DIR = $(EQ_ROOT)/lapua_toe/eqcheck
EQ_LIB_DIR = /opt/orfs/flow/platforms/asap7/lib/NLDM
EQ_LIBS = $(sort $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
  $(sort $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
  $(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeram7_256x256.lib
EQ_WALL_S ?= 3600
EQ_TOP ?= lapua_toe
EQ_RTL ?= $(SYNTH_RTL)
EQ_CLOCKS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
EQ_REF_OPTIONS = $(if $(filter-out -,$(SYNTH_PARAMETERS)),$(addprefix -G,$(SYNTH_PARAMETERS)))
# cells that the layout adds and that carry no logic
EQ_PHYSICAL_CELLS = TAPCELL_* FILLER* DECAP*

# equivalence_job,NETLIST,DIR,STAGES,SCAN_ENABLE,SCAN_OUTPUTS: the netlist's
# copy with physical-only cells dropped and the scan outputs made wires, the
# reference without those outputs, and the scan enable held at 0 (the last
# three may be empty). Only the checker's exit code 0 passes; every other code
# fails with its meaning.
define equivalence_job
	@case "$(2)" in /?*/?*) ;; *) echo "equivalence FAIL: job folder '$(2)' is no absolute path"; exit 1 ;; esac
	@rm -rf $(2) && mkdir -p $(2)/in
	@date +%s > $(2)/start
	@test -f $(1) || { echo "equivalence FAIL: $(1) is missing"; exit 1; }
	$(PYTHON) tools/equivalence_netlist.py $(1) -o $(2)/in/netlist.v --top $(EQ_TOP) \
	  $(addprefix --drop-cell ,$(EQ_PHYSICAL_CELLS)) $(addprefix --remove-output ,$(5))
	$(if $(3),cp -r $(3) $(2)/in/stages)
	@echo "reference: $(EQ_TOP)"
	@$(SYNTH) ref --top $(EQ_TOP) $(addprefix --lib ,$(EQ_LIBS)) $(EQ_REF_OPTIONS) $(addprefix --remove-port ,$(5)) \
	  -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(EQ_RTL) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; echo "equivalence FAIL: no reference, see $(2)/ref.log"; exit 1; }
	tools/eqcheck_job.sh --top $(EQ_TOP) $(addprefix --clock ,$(EQ_CLOCKS)) $(addprefix --constant ,$(addsuffix =0,$(4))) \
	  $(if $(3),,--no-hints) $(2) $(EQ_WALL_S) $(SYNTH_THREADS) $(EQ_LIBS)
	@cd $(2) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -8 eqcheck.log; \
	  case $$status in \
	    0) verdict="equal" ;; 1) verdict="not equal" ;; 2) verdict="no answer" ;; \
	    3) verdict="netlist refused" ;; 4) verdict="job, library or reference refused" ;; *) verdict="checker could not run" ;; \
	  esac; \
	  seconds=$$(( $$(date +%s) - $$(cat start) )); \
	  if [ $$status -eq 0 ]; then echo "equivalence PASS: $(1) equal to the RTL, $$seconds s"; \
	  else echo "equivalence FAIL: $(1): $$verdict (exit $$status), $$seconds s, see $(2)/eqcheck.log"; fi; \
	  test $$status -eq 0
endef

eqcheck-synth: $(SYNTH_NETLIST)
	$(call equivalence_job,$(SYNTH_NETLIST),$(EQ_DIR),$(SYNTH_DIR)/stages,,)

# the name the top Makefile uses
synth-equivalence: eqcheck-synth

# The placed, scan-inserted netlist, the last of CI's flow. The scan outputs
# carry the chains' last flip-flops where the RTL ties them to 0, so they are
# left out of both designs, and scan_en is held at 0.
PLACE_EQ_NETLIST ?= build/lapua_toe/place/lapua_toe.v
PLACE_EQ_DIR = $(EQ_ROOT)/lapua_toe/eqcheck_place
PLACE_EQ_STAGES ?= $(SYNTH_DIR)/stages
SCAN_ENABLE_PORT = scan_en
SCAN_OUTPUT_PORTS = scan_out

place-equivalence:
	$(call equivalence_job,$(PLACE_EQ_NETLIST),$(PLACE_EQ_DIR),$(PLACE_EQ_STAGES),$(SCAN_ENABLE_PORT),$(SCAN_OUTPUT_PORTS))

# A small design's netlist, synthesized as the top is (same libraries, flip-flop
# family and polarity), for the equivalence job's own test
EQ_CASE_RTL ?= tests/cases/equivalence/equivalence_case.sv
EQ_CASE_TOP ?= equivalence_case
EQ_CASE_OUT ?= build/equivalence_case

equivalence-case-netlist:
	@rm -rf $(EQ_CASE_OUT) && mkdir -p $(EQ_CASE_OUT)
	$(SYNTH) --top $(EQ_CASE_TOP) $(addprefix --lib ,$(EQ_LIBS)) --threads $(SYNTH_THREADS) --same-polarity \
	  --dont-use '*x1p*_ASAP7_75t_*' --dont-use '*xp*_ASAP7_75t_*' --dont-use 'SDF*' --dont-use 'DFFHQx4_*' --dont-use 'DFFLQ*' --dont-use 'DFFASRHQN*' --dont-use 'DHLx*' --dont-use 'DLLx*' \
	  --stages $(EQ_CASE_OUT)/stages -o $(EQ_CASE_OUT)/$(EQ_CASE_TOP).v $(EQ_CASE_RTL) > $(EQ_CASE_OUT)/synth.log 2>&1 \
	  || { tail -20 $(EQ_CASE_OUT)/synth.log; echo "synthesis of $(EQ_CASE_TOP) failed"; exit 1; }
