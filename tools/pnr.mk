# Place and route: the layout tool and its invocation

PNR ?= laypnr
PNR_THREADS ?= 8

# The flow's generation (flow/lib/common.tcl, flow_generation): 1.1 rebuilds
# release 1.1's layouts, 1.3 the designed clk top and HB cells for hold only
FLOW_GENERATION ?= 1.1

# run_stage,STAGE: runs flow/lib/STAGE.tcl for $(BLOCK); the log stays beside the stage's database
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "layout: $(BLOCK) $(1)"
	@FLOW_GENERATION=$(FLOW_GENERATION) FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(SDC) \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/lib/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(1).log; echo "layout: $(BLOCK) $(1) failed, see $(BUILD)/$(1)/$(1).log"; exit 1; }
endef

# run_report,STAGE: timing and congestion reports of a saved stage
define run_report
	@echo "layout: $(BLOCK) $(1) reports"
	@FLOW_GENERATION=$(FLOW_GENERATION) FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(BUILD) FLOW_SDC=$(SDC) FLOW_STAGE=$(1) \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/lib/report.tcl > $(BUILD)/$(1)/report.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/report.log; echo "layout: $(BLOCK) $(1) reports failed, see $(BUILD)/$(1)/report.log"; exit 1; }
endef

# run_measure,SCRIPT: a measuring script on a saved stage; its log beside the final stage
define run_measure
	@echo "layout: $(BLOCK) $(1)"
	@FLOW_GENERATION=$(FLOW_GENERATION) FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(BUILD) FLOW_SDC=$(SDC) \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/lib/$(1).tcl > $(BUILD)/final/$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/final/$(1).log; echo "layout: $(BLOCK) $(1) failed, see $(BUILD)/final/$(1).log"; exit 1; }
endef
