# scan shift simulations of the placed netlists

.PHONY: scan-sim scan-sim-fault

KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
	SIMPLE_RVT_TT_201020,$(KIT_VERILOG)/asap7sc7p5t_$(group).v) $(KIT_VERILOG)/empty.v

# The kit has cell models in RVT only, so the simulation copy of a netlist names each LVT and
# SLVT cell by its RVT twin, which has the same function.
build/%/sim/netlist.v: build/%/placed.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< >$@

SIM_NETLISTS_bdc_tile := build/bdc_tile/sim/netlist.v
SIM_NETLISTS_bdc_top := build/bdc_tile/sim/netlist.v build/bdc_top/sim/netlist.v
SIM_MODELS_bdc_top := rtl/bdc_pkg.sv tb/fakeram_256x64.sv

# chains as the netlists hold them, the top's own and those through its tiles
build/bdc_tile/sim/chains.txt: build/bdc_tile/placed.v scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $< --order $(@D)/order.txt -o $@

build/bdc_top/sim/chains.txt: build/bdc_top/placed.v build/bdc_tile/placed.v scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $< --block build/bdc_tile/placed.v --order $(@D)/order.txt -o $@

scan-sim: build/$(LEVEL)/sim/chains.txt $(SIM_NETLISTS_$(LEVEL))
	$(call scan_sim,$(LEVEL),$(SIM_MODELS_$(LEVEL)) $(SIM_NETLISTS_$(LEVEL)),$<,build/$(LEVEL)/sim/scan_shift.log)

# the tile with chain 3 cut at its 141st flop, whose SI is tied low
build/bdc_tile/sim/broken.v: build/bdc_tile/sim/netlist.v scripts/break_chain.py scripts/scan_chains.py
	python3 scripts/break_chain.py $< --chain 3 --position 140 -o $@

# passes only if the shift check fails on the cut chain, by a mismatch
scan-sim-fault: build/bdc_tile/sim/chains.txt build/bdc_tile/sim/broken.v
	@if $(call scan_sim,bdc_tile,build/bdc_tile/sim/broken.v,$<,build/bdc_tile/sim/scan_fault.log); then \
		echo "scan-sim-fault: the cut chain passed"; exit 1; \
	fi
	@grep -q 'scan shift: [0-9]* mismatches' build/bdc_tile/sim/scan_fault.log
	@echo "scan-sim-fault: the cut chain was caught"
