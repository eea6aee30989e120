# Four-state simulation with the simulator

SIM ?= poppy
SIM_SEED ?= 1

# sim_four_state,FILE_LIST,TOP,LOG: compiles and runs from X; the log keeps every message
define sim_four_state
	@echo "simulation: $(2) (four-state, seed $(SIM_SEED))"
	@$(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed $(SIM_SEED) > $(3) 2>&1; \
	  status=$$?; tail -25 $(3); echo "simulator exit $$status"; test $$status -eq 0
endef
