# scan shift and reset simulations of the placed netlists and the RTL

.PHONY: scan-sim scan-sim-fault reset-sim reset-sim-netlist reset-sim-fault

KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
	SIMPLE_RVT_TT_201020,$(KIT_VERILOG)/asap7sc7p5t_$(group).v) $(KIT_VERILOG)/empty.v
ICG_MODEL := $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v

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

reset-sim:
	$(call reset_sim,$(RTL_bdc_top) tb/fakeram_256x64.sv,build/bdc_top/sim/reset_rtl.log)

reset-sim-netlist: $(SIM_NETLISTS_bdc_top)
	$(call reset_netlist_sim,$(SIM_MODELS_bdc_top) $(SIM_NETLISTS_bdc_top),build/bdc_top/sim/reset_netlist.log)

# the RTL with the reset of the egress output register taken out, in a scratch copy
build/bdc_top/sim/fault_rtl/rtl: $(RTL_bdc_top) tests/reset/egress_valid_no_reset.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $@
	patch -d $(@D) -p1 <tests/reset/egress_valid_no_reset.patch

# passes only if the reset check finds the unknown gout_valid
reset-sim-fault: build/bdc_top/sim/fault_rtl/rtl
	@if $(call reset_sim,$(addprefix build/bdc_top/sim/fault_rtl/,$(RTL_bdc_top)) tb/fakeram_256x64.sv,build/bdc_top/sim/reset_fault.log); then \
		echo "reset-sim-fault: the missing reset passed"; exit 1; \
	fi
	@grep -q 'gout_valid [1-9]' build/bdc_top/sim/reset_fault.log
	@echo "reset-sim-fault: the missing reset was caught"
