# scan shift simulations of the placed, routed and recovered netlists, and reset simulations of the RTL and the placed netlists

.PHONY: scan-sim scan-sim-fault reset-sim reset-sim-netlist reset-sim-fault

KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
	SIMPLE_RVT_TT_201020,$(KIT_VERILOG)/asap7sc7p5t_$(group).v) $(KIT_VERILOG)/empty.v
ICG_MODEL := $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The netlists that the scan checks read, by SCAN_STAGE: placed (chains stitched), final (routed,
# with the hold buffers of the clock tree and routing stages and the top's routed repair) and eco
# (after the leakage recovery, as the hand-off carries it). Each has its own folder under sim/.
SCAN_STAGE ?= placed
scan_netlist_placed = build/$(1)/placed.v
scan_netlist_final = build/$(1)/final.v
scan_netlist_eco = build/$(1)/eco/final.v
scan_dir = build/$(1)/sim$(if $(filter placed,$(2)),,/$(2))

# The kit has cell models in RVT only, so the simulation copy of a netlist names each LVT and
# SLVT cell by its RVT twin, which has the same function. The chains are traced in the netlist
# itself, the top's own and those through its tiles, from the tile netlist of the same stage.
define scan_rules
$(call scan_dir,%,$(1))/netlist.v: $(call scan_netlist_$(1),%)
	@mkdir -p $$(@D)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $$< >$$@

$(call scan_dir,bdc_tile,$(1))/chains.txt: $(call scan_netlist_$(1),bdc_tile) scripts/scan_chains.py
	@mkdir -p $$(@D)
	python3 scripts/scan_chains.py $$< --order $$(@D)/order.txt -o $$@

$(call scan_dir,bdc_top,$(1))/chains.txt: $(call scan_netlist_$(1),bdc_top) $(call scan_netlist_$(1),bdc_tile) \
		scripts/scan_chains.py
	@mkdir -p $$(@D)
	python3 scripts/scan_chains.py $$< --block $(call scan_netlist_$(1),bdc_tile) --order $$(@D)/order.txt -o $$@
endef
$(foreach stage,placed final eco,$(eval $(call scan_rules,$(stage))))

SIM_NETLISTS_bdc_tile = $(call scan_dir,bdc_tile,$(SCAN_STAGE))/netlist.v
SIM_NETLISTS_bdc_top = $(call scan_dir,bdc_tile,$(SCAN_STAGE))/netlist.v $(call scan_dir,bdc_top,$(SCAN_STAGE))/netlist.v
SIM_MODELS_bdc_top := rtl/bdc_pkg.sv tb/fakeram_256x64.sv

scan-sim: $(call scan_dir,$(LEVEL),$(SCAN_STAGE))/chains.txt $(SIM_NETLISTS_$(LEVEL))
	$(call scan_sim,$(LEVEL),$(SIM_MODELS_$(LEVEL)) $(SIM_NETLISTS_$(LEVEL)),$<,$(call scan_dir,$(LEVEL),$(SCAN_STAGE))/scan_shift.log)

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
