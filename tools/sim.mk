SEED ?= 1

# one simulation, with its file list beside the log: $(call simulate,TOP,SOURCES,LIBRARIES,OPTIONS,LOG)
simulate = ( mkdir -p $(dir $(5)) && printf '%s\n' $(2) $(foreach file,$(3),-v $(file)) >$(basename $(5)).f && \
	$(SIM) sim -f $(basename $(5)).f --top $(1) --timescale 1ns/10ps --threads $(THREADS) --seed $(SEED) $(4) \
	>$(5) 2>&1; status=$$?; tail -n 4 $(5); exit $$status )

# Netlists run in four states from X with the cell models' specify blocks off, so every cell
# switches in zero time.
netlist_options := -nospecify

# shift through every chain: $(call scan_sim,LEVEL,SOURCES,CHAINS,LOG)
scan_sim = $(call simulate,scan_shift_tb,$(2) tests/scan/scan_shift_tb.sv,$(CELL_MODELS), \
	$(netlist_options) $(if $(filter bdc_top,$(1)),+define+LEVEL_TOP) +chains=$(3) +seed=$(SEED),$(4))

# control outputs after the shortest reset: $(call reset_sim,SOURCES,LOG) and $(call reset_netlist_sim,SOURCES,LOG)
reset_sim = $(call simulate,reset_x_tb,$(1) tests/reset/reset_x_tb.sv,$(ICG_MODEL),,$(2))
reset_netlist_sim = $(call simulate,reset_x_tb,$(1) tests/reset/reset_x_tb.sv,$(CELL_MODELS),$(netlist_options),$(2))
