# leakage recovery on a closed level: cells with slack take a higher threshold on its own
# wires, and the result gets its own layout, views and reports

.PHONY: eco eco-views eco-timing eco-timing-fault eco-vt-leakage eco-vt-leakage-fault eco-vt-rvt-fault

ECO_DIR = build/$(LEVEL)/eco
ECO_CORNERS := ss tt ff
ECO_MODES := func shift

eco_session = LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	$(PNR) -exit -no_splash -threads $(THREADS) $(2) >$(3) 2>&1

# the ECO views of a level's hardened blocks, which its own ECO reads
eco_block_views = $(foreach block,$(BLOCKS_$(1)),build/$(block)/eco/views/$(block).lef \
	$(foreach corner,$(ECO_CORNERS),build/$(block)/eco/views/$(block)_$(corner).lib))

eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds

build/%/eco/eco.stamp: FORCE build/%/final.odb flow/eco/eco.tcl flow/eco/%.tcl flow/%/route.tcl constraints/%.func.sdc \
		$$(call eco_block_views,$$*)
	$(call stamp,$(PNR_SETTINGS))

build/%/eco/final.odb: build/%/eco/eco.stamp
	@mkdir -p $(@D)/logs
	@rm -f $(@D)/reports/eco_summary.txt
	$(call eco_session,$*,flow/eco/eco.tcl,$(@D)/logs/eco.log)
	@cat $(@D)/reports/eco_summary.txt

build/%/eco/final.def build/%/eco/final.v build/%/eco/final.spef $(foreach corner,$(ECO_CORNERS),build/%/eco/final_$(corner).spef): \
		build/%/eco/final.odb
	@test -f $@

# the layout of a level without hardened blocks
build/%/eco/gds.stamp: FORCE build/%/eco/final.def scripts/stream_gds.py
	$(call stamp,$(PLATFORM_DIR) top $(call level_top,$*))

build/%/eco/final.gds: build/%/eco/gds.stamp
	$(if $(BLOCKS_$*),$(error the ECO layout of $* holds blocks, which this merge leaves out))
	$(PYTHON_EXE) scripts/stream_gds.py --def $(@D)/final.def --platform $(PLATFORM_DIR) --top $(call level_top,$*) \
		--out $@ >$(@D)/logs/gds.log 2>&1
	@tail -n 3 $(@D)/logs/gds.log

build/bdc_top/eco/eco.stamp: flow/bdc_top/routing.tcl

# the top's ECO layout with the tile's ECO layout in whole; the memories stay empty cells
build/bdc_top/eco/gds.stamp: FORCE build/bdc_top/eco/final.def build/bdc_tile/eco/final.gds \
		build/bdc_tile/eco/views/bdc_tile.lef flow/bdc_top/stream_gds.py
	$(call stamp,$(PLATFORM_DIR))

build/bdc_top/eco/final.gds: build/bdc_top/eco/gds.stamp
	$(PYTHON_EXE) flow/bdc_top/stream_gds.py --def build/bdc_top/eco/final.def --platform $(PLATFORM_DIR) --top bdc_top \
		--lef build/bdc_tile/eco/views/bdc_tile.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
		--block build/bdc_tile/eco/final.gds --black-box fakeram_256x64 --out $@ >$(@D)/logs/gds.log 2>&1
	@tail -n 4 $(@D)/logs/gds.log

# timing views and abstract of a hardened block, one session a corner as for the closed level
define eco_views_rule
build/$(1)/eco/views_%.stamp: FORCE build/$(1)/eco/final.odb flow/eco/views.tcl constraints/$(1).func.sdc
	$$(call stamp,$$(PNR_SETTINGS))

build/$(1)/eco/views/$(1)_%.lib: build/$(1)/eco/views_%.stamp
	@mkdir -p $$(@D)
	CORNER=$$* $$(call eco_session,$(1),flow/eco/views.tcl,build/$(1)/eco/logs/views_$$*.log)

build/$(1)/eco/views/$(1).lef: build/$(1)/eco/views/$(1)_ss.lib
endef
$(foreach block,$(BLOCKS_bdc_top),$(eval $(call eco_views_rule,$(block))))

eco-views: $(call eco_block_views,bdc_top)

# Both modes at every corner, one session each, for the closed database and the ECO's. Only
# the ECO's rows decide. A session's own status stays in rc, apart from the loop's status, which
# a later row would otherwise overwrite. ECO_SDC_DIR lets the fault read other constraints.
ECO_SDC_DIR ?= constraints
ECO_TIMING_DIR ?= $(ECO_DIR)/timing
eco_timing = { ODB=$(1) SPEF=$(2) MODE=$(3) CORNER=$(4) OUT=$(ECO_TIMING_DIR)/$(5)_$(3)_$(4).txt BLOCK_VIEWS=$(6) \
	SDC_DIR=$(ECO_SDC_DIR) $(call eco_session,$(LEVEL),flow/eco/timing.tcl,$(ECO_TIMING_DIR)/$(5)_$(3)_$(4).log); rc=$$?; \
	grep '^timing ' $(ECO_TIMING_DIR)/$(5)_$(3)_$(4).log | sed 's/^/$(5) /' || echo "$(5) $(3) $(4): no timing line"; \
	test $$rc -eq 0; }

eco-timing: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(call eco_block_views,$(LEVEL))
	@mkdir -p $(ECO_TIMING_DIR)
	@status=0; \
	for mode in $(ECO_MODES); do \
		for corner in $(ECO_CORNERS); do \
			$(call eco_timing,build/$(LEVEL)/final.odb,build/$(LEVEL)/final.spef,$${mode},$${corner},closed,build/%s/views) \
				|| true; \
			$(call eco_timing,$(ECO_DIR)/final.odb,$(ECO_DIR)/final.spef,$${mode},$${corner},eco,build/%s/eco/views) \
				|| status=1; \
		done; \
	done; \
	exit $$status

# the functional constraints with the period cut to 700 ps, which the ECO's rows must fail, read
# ahead of the shift mode's rows, which pass and must not hide them
eco-timing-fault:
	@rm -rf $(CHECKS)/fault_eco_timing
	@mkdir -p $(CHECKS)/fault_eco_timing/sdc
	sed 's/^set period 892.8$$/set period 700/' constraints/$(LEVEL).func.sdc >$(CHECKS)/fault_eco_timing/sdc/$(LEVEL).func.sdc
	@grep -q '^set period 700$$' $(CHECKS)/fault_eco_timing/sdc/$(LEVEL).func.sdc
	cp constraints/$(LEVEL).shift.sdc $(CHECKS)/fault_eco_timing/sdc/
	@if $(MAKE) --no-print-directory eco-timing ECO_SDC_DIR=$(CHECKS)/fault_eco_timing/sdc \
		ECO_TIMING_DIR=$(CHECKS)/fault_eco_timing >$(CHECKS)/fault_eco_timing/run.log 2>&1; then \
		echo "eco-timing-fault: the cut period passed"; exit 1; \
	fi
	@grep '^eco timing' $(CHECKS)/fault_eco_timing/run.log
	@grep -q '^eco timing shift ff' $(CHECKS)/fault_eco_timing/run.log
	@echo "eco-timing-fault: the cut period was caught"

# threshold mix and leakage of the closed netlist and the ECO's; the ECO's must reach 35% RVT
# (requirement 9), the closed one is not held to it
ECO_RVT_FLOOR := 35
eco-vt-leakage: $(ECO_DIR)/final.v build/$(LEVEL)/final.v
	@mkdir -p $(CHECKS)
	@status=0; \
	echo "closed"; $(call vt_session,$(LEVEL),build/$(LEVEL)/final.v,closed_) || status=1; \
	echo "eco"; $(call vt_session,$(LEVEL),$(ECO_DIR)/final.v,eco_,$(ECO_RVT_FLOOR)) || status=1; \
	exit $$status

# the ECO's netlist cut short, which the report must refuse
eco-vt-leakage-fault: $(ECO_DIR)/final.v
	@mkdir -p $(CHECKS)/fault_eco
	head -n 2000 $(ECO_DIR)/final.v >$(CHECKS)/fault_eco/final.v
	@if $(call vt_session,$(LEVEL),$(CHECKS)/fault_eco/final.v,fault_eco_); then \
		echo "eco-vt-leakage-fault: the cut netlist passed"; exit 1; \
	fi
	@echo "eco-vt-leakage-fault: the cut netlist was refused"

# the ECO's netlist with every RVT cell at LVT, under the RVT floor, which the check must fail
eco-vt-rvt-fault: $(ECO_DIR)/final.v
	@mkdir -p $(CHECKS)/fault_rvt
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(ECO_DIR)/final.v >$(CHECKS)/fault_rvt/final.v
	@if $(call vt_session,$(LEVEL),$(CHECKS)/fault_rvt/final.v,fault_rvt_,$(ECO_RVT_FLOOR)); then \
		echo "eco-vt-rvt-fault: the netlist under the RVT floor passed"; exit 1; \
	fi
	@grep -q '^FAIL rvt' $(CHECKS)/fault_rvt_vt_$(LEVEL).log
	@echo "eco-vt-rvt-fault: the netlist under the RVT floor was caught"
