LEVEL ?= bdc_tile
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

include tools/tools.mk

# sources of each level, from its design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_bdc_tile := $(call design_files,designs/bdc_tile.json)
RTL_bdc_top := $(call design_files,design.json)
BLOCKS_bdc_tile :=
BLOCKS_bdc_top := bdc_tile

# scripts of later stages stay out of the stamps of earlier ones
ROUTE_LIB := flow/lib/corners.tcl flow/lib/global_route.tcl flow/lib/route.tcl flow/lib/final.tcl flow/lib/picture.tcl
FLOW_LIB := $(filter-out flow/lib/netlist.tcl flow/lib/cts.tcl $(ROUTE_LIB),$(wildcard flow/lib/*.tcl))
LEVEL_FILES = $(filter-out flow/$(1)/clock.tcl flow/$(1)/route.tcl flow/$(1)/views.tcl,$(wildcard flow/$(1)/*.tcl))

.PHONY: synth floorplan place cts global-route route final gds picture netlist equivalence early model-check check-floorplan check-floorplan-fault check-floorplan-top-fault ci clean FORCE
.SECONDEXPANSION:
.SECONDARY:

synth: build/$(LEVEL)/synth.v
floorplan: build/$(LEVEL)/floorplan.odb
place: build/$(LEVEL)/placed.odb
cts: build/$(LEVEL)/cts.odb
global-route: build/$(LEVEL)/global_route.odb
route: build/$(LEVEL)/routed.odb
final: build/$(LEVEL)/final.odb
gds: build/$(LEVEL)/final.gds
picture: build/$(LEVEL)/reports/final.png
netlist: build/$(LEVEL)/placed.v

# A stage reruns when the content of its inputs changes: each stamp holds a hash of them,
# and is rewritten only when that hash differs.
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

BLOCK_VIEWS = $(foreach block,$(BLOCKS_$(1)),$(wildcard build/$(block)/views/$(block)_ss.lib))

build/%/synth.stamp: FORCE $$(RTL_$$*) $$(call BLOCK_VIEWS,$$*) constraints/$$*.func.sdc tools/synth.tcl tools/tools.mk
	$(call stamp,$(SYNTH_SETTINGS) $(BLOCKS_$*) $(MACRO_LIBS))

build/%/synth.v: build/%/synth.stamp
	$(call synthesize,$*)
	@cat build/$*/reports/synth_vt.txt

build/%/floorplan.stamp: FORCE build/%/synth.v constraints/$$*.func.sdc $(FLOW_LIB) $$(call LEVEL_FILES,$$*)
	$(call stamp,$(PNR_SETTINGS))

build/%/floorplan.odb: build/%/floorplan.stamp
	$(call layout,$*,floorplan)

build/%/placed.stamp: FORCE build/%/floorplan.odb constraints/$$*.func.sdc $(FLOW_LIB) $$(call LEVEL_FILES,$$*)
	$(call stamp,$(PNR_SETTINGS))

build/%/placed.odb: build/%/placed.stamp
	$(call layout,$*,place)
	@cat build/$*/reports/placed_summary.txt

build/%/cts.stamp: FORCE build/%/placed.odb constraints/$$*.func.sdc $(FLOW_LIB) flow/lib/cts.tcl \
		$$(call LEVEL_FILES,$$*) flow/$$*/clock.tcl
	$(call stamp,$(PNR_SETTINGS))

build/%/cts.odb: build/%/cts.stamp
	$(call layout,$*,cts)
	@cat build/$*/reports/cts_summary.txt
	@head -n 4 build/$*/reports/cts_clock.txt

ROUTE_FILES = flow/lib/corners.tcl flow/$(1)/route.tcl

build/%/global_route.stamp: FORCE build/%/cts.odb constraints/$$*.func.sdc $(FLOW_LIB) flow/lib/global_route.tcl \
		$$(call LEVEL_FILES,$$*) $$(call ROUTE_FILES,$$*)
	$(call stamp,$(PNR_SETTINGS))

build/%/global_route.odb: build/%/global_route.stamp
	$(call layout,$*,global_route)
	@cat build/$*/reports/global_route_summary.txt

# the detailed router runs on more threads than the other stages
ROUTE_THREADS := 8
build/%/routed.odb: private THREADS = $(ROUTE_THREADS)

build/%/routed.stamp: FORCE build/%/global_route.odb constraints/$$*.func.sdc $(FLOW_LIB) flow/lib/route.tcl \
		$$(call LEVEL_FILES,$$*) $$(call ROUTE_FILES,$$*)
	$(call stamp,$(PNR_SETTINGS) route threads $(ROUTE_THREADS))

build/%/routed.odb: build/%/routed.stamp
	$(call layout,$*,route)
	@cat build/$*/reports/routed_summary.txt

build/%/final.stamp: FORCE build/%/routed.odb constraints/$$*.func.sdc $(FLOW_LIB) flow/lib/final.tcl \
		$$(call LEVEL_FILES,$$*) $$(call ROUTE_FILES,$$*)
	$(call stamp,$(PNR_SETTINGS))

build/%/final.odb: build/%/final.stamp
	$(call layout,$*,final)
	@cat build/$*/reports/final_summary.txt

build/%/final.def build/%/final.v: build/%/final.odb
	@test -f $@

# the routed layout with the cells' own layout, on the kit's layer map
build/%/final.gds: build/%/final.def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $< --platform $(PLATFORM_DIR) --top $(call level_top,$*) \
		--out $@ >build/$*/logs/gds.log 2>&1
	@tail -n 3 build/$*/logs/gds.log

build/%/reports/final.png: build/%/final.def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* STAGE=final PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -exit -no_splash flow/lib/picture.tcl >build/$*/logs/picture.log 2>&1

level_top = $(shell sed -n 's/^set top //p' flow/$(1)/setup.tcl)

build/%/placed.v: build/%/placed.odb flow/lib/netlist.tcl
	$(call layout,$*,netlist)

# the last netlist of the flow, the routed one, against the RTL
equivalence: build/$(LEVEL)/final.v
	$(call equivalence,$(LEVEL),build/$(LEVEL)/final.v)

# constraints and taps of the placed layout against the sign-off limits
early: build/$(LEVEL)/placed.odb
	signoff run signoff/$(LEVEL).toml --early build/$(LEVEL)/placed.def

# landing checks
model-check:
	python3 model/check_arith.py

check_floorplan = LEVEL=$(1) DEF=$(2) SETUP=flow/$(1)/setup.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	$(if $(BLOCKS_$(1)),TILE_LEF=build/bdc_tile/views/bdc_tile.lef) \
	openroad -exit -no_splash scripts/check_floorplan.tcl

check-floorplan: build/$(LEVEL)/placed.odb
	$(call check_floorplan,$(LEVEL),build/$(LEVEL)/placed.def)

# the check has to catch a tile pin moved to the south edge
check-floorplan-fault: build/bdc_tile/placed.odb
	@mkdir -p build/ci/fault
	cp build/bdc_tile/placed.def build/ci/fault/placed.def
	python3 scripts/move_pin_south.py build/ci/fault/placed.def feed_valid
	@$(call check_floorplan,bdc_tile,build/ci/fault/placed.def) >build/ci/fault/check.log 2>&1; \
	status=$$?; grep -E '^(FAIL|pass) ' build/ci/fault/check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL pin ' build/ci/fault/check.log; then \
		echo "check-floorplan-fault: the moved pin was caught"; \
	else \
		echo "check-floorplan-fault: the moved pin was not caught (exit $$status)"; exit 1; \
	fi

# and the top's utilization on a die grown to twice its width and height
check-floorplan-top-fault: build/bdc_top/placed.odb
	@mkdir -p build/ci/fault_top
	awk '/^DIEAREA/ { $$7 = 2 * $$7; $$8 = 2 * $$8 } { print }' build/bdc_top/placed.def >build/ci/fault_top/placed.def
	@grep '^DIEAREA' build/ci/fault_top/placed.def
	@$(call check_floorplan,bdc_top,build/ci/fault_top/placed.def) >build/ci/fault_top/check.log 2>&1; \
	status=$$?; grep -E '^(FAIL|pass) ' build/ci/fault_top/check.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL top's own cells fill" build/ci/fault_top/check.log; then \
		echo "check-floorplan-top-fault: the grown die was caught"; \
	else \
		echo "check-floorplan-top-fault: the grown die was not caught (exit $$status)"; exit 1; \
	fi

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/$(LEVEL)/*.stamp build/$(LEVEL)/*.odb build/$(LEVEL)/*.def build/$(LEVEL)/*.v

FORCE:
include flow/bdc_top/top.mk
include tests/tests.mk

# router violations, wiring faults and slack of a routed level, against signoff/pending
.PHONY: check-routed check-routed-fault
check-routed:
	python3 scripts/check_routed.py $(LEVEL)

# a routed summary with a router violation and a hold miss, which the check must refuse
check-routed-fault:
	! python3 scripts/check_routed.py bdc_tile --reports tests/cases/routed_fault

# the pictures of the routed levels in doc/img, from the flow's own pictures
readme-picture: build/bdc_top/reports/final.png build/bdc_tile/reports/final.png
	convert build/bdc_top/reports/final.png -resize 640x -colors 64 PNG8:doc/img/bdc_top_goal_routed.png
	convert build/bdc_tile/reports/final.png -resize 640x -colors 64 PNG8:doc/img/bdc_tile_routed.png

# own checks of the routed levels, flat where the block is timed whole
include tools/checks.mk

.PHONY: clock-report clock-report-fault flat-timing flat-timing-fault vt-leakage vt-leakage-fault \
	check-views check-views-fault power-sources signoff

CHECKS ?= build/checks
TOP_DIR ?= build/bdc_top
TILE_DIR ?= build/bdc_tile
flat_env = PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(1) TILE_DIR=$(2)

# a session that fails, or ends without its summary line, fails the target
clock_session = CORNER=$(1) MODE=$(2) OUT=$(CHECKS)/$(5)clock_$(2)_$(1).txt $(call flat_env,$(3),$(4)) \
	$(call check_session,scripts/clock_report.tcl,$(CHECKS)/$(5)clock_$(2)_$(1).log); \
	grep -E '^(pass|FAIL|insertion_min_ps) ' $(CHECKS)/$(5)clock_$(2)_$(1).log; \
	grep -q "^clock report $(2) $(1): 0 failures" $(CHECKS)/$(5)clock_$(2)_$(1).log

clock-report:
	@mkdir -p $(CHECKS)
	@status=0; \
	for corner in ss ff; do \
		for mode in func shift; do \
			echo "clock $$mode $$corner"; \
			$(call clock_session,$${corner},$${mode},$(TOP_DIR),$(TILE_DIR)) || status=1; \
		done; \
	done; \
	exit $$status

# every clock buffer of the tile swapped for the weakest buffer of the kit
clock-report-fault:
	@mkdir -p $(CHECKS)/fault_tree
	sed -E 's/^( *)BUFx12_ASAP7_75t_L (clkbuf_)/\1HB1xp67_ASAP7_75t_R \2/' $(TILE_DIR)/final.v >$(CHECKS)/fault_tree/final.v
	cp $(TILE_DIR)/final.spef $(CHECKS)/fault_tree/final.spef
	@grep -q 'HB1xp67_ASAP7_75t_R clkbuf_' $(CHECKS)/fault_tree/final.v
	@if $(call clock_session,ss,func,$(TOP_DIR),$(CHECKS)/fault_tree,fault_); then \
		echo "clock-report-fault: the slow tile tree passed"; exit 1; \
	fi
	@grep -q '^FAIL tile_skew_max_ps' $(CHECKS)/fault_clock_func_ss.log
	@echo "clock-report-fault: the slow tile tree was caught"

flat_session = CORNER=$(1) OUT=$(CHECKS)/$(5)flat_$(1).txt PENDING=$(4) $(call flat_env,$(2),$(3)) \
	$(call check_session,scripts/flat_timing.tcl,$(CHECKS)/$(5)flat_$(1).log); \
	grep -E '^(pass|open|FAIL) ' $(CHECKS)/$(5)flat_$(1).log; \
	grep -q "^flat timing $(1): 0 failures" $(CHECKS)/$(5)flat_$(1).log

flat-timing:
	@mkdir -p $(CHECKS)
	@status=0; \
	for corner in ss ff; do \
		$(call flat_session,$${corner},$(TOP_DIR),$(TILE_DIR),signoff/pending) || status=1; \
	done; \
	exit $$status

# the tile with every SLVT cell at RVT, and nothing pending
flat-timing-fault:
	@mkdir -p $(CHECKS)/fault_vt
	sed -E 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' $(TILE_DIR)/final.v >$(CHECKS)/fault_vt/final.v
	cp $(TILE_DIR)/final.spef $(CHECKS)/fault_vt/final.spef
	@: >$(CHECKS)/fault_vt/pending
	@if $(call flat_session,ss,$(TOP_DIR),$(CHECKS)/fault_vt,$(CHECKS)/fault_vt/pending,fault_); then \
		echo "flat-timing-fault: the slow tile passed"; exit 1; \
	fi
	@grep -q '^FAIL bdc_top.flat_setup_ss' $(CHECKS)/fault_flat_ss.log
	@echo "flat-timing-fault: the slow tile was caught"

# $(4), when given, is the RVT floor in percent that the netlist must reach
vt_session = LEVEL=$(1) NETLIST=$(2) OUT=$(CHECKS)/$(3)vt_$(1).txt PLATFORM_DIR=$(PLATFORM_DIR) RVT_FLOOR=$(4) \
	$(call check_session,scripts/vt_leakage.tcl,$(CHECKS)/$(3)vt_$(1).log); \
	grep -E '^(pass|FAIL|note|figure) ' $(CHECKS)/$(3)vt_$(1).log; \
	grep -q '^threshold check of $(1): 0 failures' $(CHECKS)/$(3)vt_$(1).log

vt-leakage:
	@mkdir -p $(CHECKS)
	@status=0; \
	$(call vt_session,bdc_tile,$(TILE_DIR)/final.v) || status=1; \
	$(call vt_session,bdc_top,$(TOP_DIR)/final.v) || status=1; \
	exit $$status

# the tile with every RVT cell at SLVT
vt-leakage-fault:
	@mkdir -p $(CHECKS)/fault_slvt
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(TILE_DIR)/final.v >$(CHECKS)/fault_slvt/final.v
	@if $(call vt_session,bdc_tile,$(CHECKS)/fault_slvt/final.v,fault_); then \
		echo "vt-leakage-fault: the SLVT tile passed"; exit 1; \
	fi
	@grep -q '^FAIL slvt' $(CHECKS)/fault_vt_bdc_tile.log
	@echo "vt-leakage-fault: the SLVT tile was caught"

check-views:
	python3 scripts/check_views.py $(TILE_DIR)/views/bdc_tile_ss.lib $(TILE_DIR)/views/bdc_tile_ff.lib

# the slow view without its latest clock tree arc
check-views-fault:
	@mkdir -p $(CHECKS)/fault_view
	sed '/timing_type : max_clock_tree_path/d' $(TILE_DIR)/views/bdc_tile_ss.lib >$(CHECKS)/fault_view/bdc_tile_ss.lib
	@if python3 scripts/check_views.py $(CHECKS)/fault_view/bdc_tile_ss.lib >$(CHECKS)/fault_view/check.log 2>&1; then \
		echo "check-views-fault: the view without its latency passed"; exit 1; \
	fi
	@grep '^FAIL ' $(CHECKS)/fault_view/check.log
	@echo "check-views-fault: the view without its latency was caught"

# Every level to GDS and through its leakage recovery, then each sign-off run whole, closed
# and recovered, then the own checks and the hand-off. The tile's runs go beside the top's
# layout, which needs only the tile's views, and the top's runs wait for both, since each
# reads the verdict of its tile. A step that fails is recorded and the rest still run, so
# the summary shows them all.
SIGNOFF_CHECKS := clock_report flat_timing vt_leakage check_views tile_budgets scan_sim_tile scan_sim_top \
	scan_sim_tile_final scan_sim_top_final reset_sim \
	check_floorplan_tile check_floorplan_top check_routed_tile check_routed_top equivalence_tile equivalence_top
SIGNOFF_ECO_CHECKS := eco_timing_tile eco_timing_top eco_vt_tile eco_vt_top flat_timing_eco clock_report_eco check_views_eco \
	tile_budgets_eco scan_sim_tile_eco scan_sim_top_eco
SIGNOFF_FAULTS := eco_timing_fault eco_vt_rvt_fault tile_budgets_fault
SIGNOFF_STEPS := tile_layout tile_views eco_tile top_layout power_sources eco_top signoff_tile signoff_tile_eco \
	signoff_top signoff_top_eco $(SIGNOFF_CHECKS) $(SIGNOFF_ECO_CHECKS) $(SIGNOFF_FAULTS) handoff handoff_sdc_fault
step_tile_layout = $(MAKE) --no-print-directory LEVEL=bdc_tile final gds
step_tile_views = $(MAKE) --no-print-directory views
step_top_layout = $(MAKE) --no-print-directory LEVEL=bdc_top final gds
step_power_sources = $(MAKE) --no-print-directory power-sources
step_signoff_tile = signoff run signoff/bdc_tile.toml -j 8 --record
# the top's runs have the machine to themselves
step_signoff_top = signoff run signoff/bdc_top.toml -j 14 --record
step_clock_report = $(MAKE) --no-print-directory clock-report
step_flat_timing = $(MAKE) --no-print-directory flat-timing
step_vt_leakage = $(MAKE) --no-print-directory vt-leakage
step_check_views = $(MAKE) --no-print-directory check-views
step_tile_budgets = $(MAKE) --no-print-directory tile-budgets
step_scan_sim_tile = $(MAKE) --no-print-directory LEVEL=bdc_tile scan-sim
step_scan_sim_top = $(MAKE) --no-print-directory LEVEL=bdc_top scan-sim
step_scan_sim_tile_final = $(MAKE) --no-print-directory LEVEL=bdc_tile scan-sim SCAN_STAGE=final
step_scan_sim_top_final = $(MAKE) --no-print-directory LEVEL=bdc_top scan-sim SCAN_STAGE=final
step_scan_sim_tile_eco = $(MAKE) --no-print-directory LEVEL=bdc_tile scan-sim SCAN_STAGE=eco
step_scan_sim_top_eco = $(MAKE) --no-print-directory LEVEL=bdc_top scan-sim SCAN_STAGE=eco
step_reset_sim = $(MAKE) --no-print-directory reset-sim
step_check_floorplan_tile = $(MAKE) --no-print-directory LEVEL=bdc_tile check-floorplan
step_check_floorplan_top = $(MAKE) --no-print-directory LEVEL=bdc_top check-floorplan
step_check_routed_tile = $(MAKE) --no-print-directory LEVEL=bdc_tile check-routed
step_check_routed_top = $(MAKE) --no-print-directory LEVEL=bdc_top check-routed
step_equivalence_tile = $(MAKE) --no-print-directory LEVEL=bdc_tile equivalence
step_equivalence_top = $(MAKE) --no-print-directory LEVEL=bdc_top equivalence
step_eco_tile = $(MAKE) --no-print-directory LEVEL=bdc_tile eco eco-views
step_eco_top = $(MAKE) --no-print-directory LEVEL=bdc_top eco
step_signoff_tile_eco = signoff run signoff/bdc_tile_eco.toml -j 8 --record
step_signoff_top_eco = signoff run signoff/bdc_top_eco.toml -j 14 --record
step_eco_timing_tile = $(MAKE) --no-print-directory LEVEL=bdc_tile eco-timing
step_eco_timing_top = $(MAKE) --no-print-directory LEVEL=bdc_top eco-timing
step_eco_vt_tile = $(MAKE) --no-print-directory LEVEL=bdc_tile eco-vt-leakage
step_eco_vt_top = $(MAKE) --no-print-directory LEVEL=bdc_top eco-vt-leakage
step_flat_timing_eco = $(MAKE) --no-print-directory flat-timing TOP_DIR=build/bdc_top/eco TILE_DIR=build/bdc_tile/eco CHECKS=$(CHECKS)/eco
step_clock_report_eco = $(MAKE) --no-print-directory clock-report TOP_DIR=build/bdc_top/eco TILE_DIR=build/bdc_tile/eco CHECKS=$(CHECKS)/eco
step_check_views_eco = $(MAKE) --no-print-directory check-views TILE_DIR=build/bdc_tile/eco
step_tile_budgets_eco = $(MAKE) --no-print-directory tile-budgets BUDGET_TOP=build/bdc_top/eco BUDGET_VIEWS=build/bdc_tile/eco/views
step_tile_budgets_fault = $(MAKE) --no-print-directory tile-budgets-fault
step_eco_timing_fault = $(MAKE) --no-print-directory LEVEL=bdc_tile eco-timing-fault
step_eco_vt_rvt_fault = $(MAKE) --no-print-directory LEVEL=bdc_tile eco-vt-rvt-fault
step_handoff = $(MAKE) --no-print-directory handoff
step_handoff_sdc_fault = $(MAKE) --no-print-directory handoff-sdc-fault

# the top's feed points for the drop check follow its M9 straps, which move with the die
power-sources:
	python3 scripts/power_sources.py --def build/bdc_top/final.def --out signoff/bdc_top.power.toml

signoff_step = start=$$(date +%s); \
	if $(step_$(1)) >$(CHECKS)/signoff/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
	printf '%-22s %-5s %6d s  %s\n' $(1) $$result $$(($$(date +%s) - start)) \
		"$$(grep -v '^make' $(CHECKS)/signoff/$(1).log | tail -n 1)" | tee -a $(CHECKS)/signoff/summary.txt

signoff:
	@mkdir -p $(CHECKS)/signoff
	@rm -f $(CHECKS)/signoff/summary.txt
	@$(call signoff_step,tile_layout)
	@$(call signoff_step,tile_views)
	@$(call signoff_step,eco_tile)
	@( $(call signoff_step,signoff_tile); $(call signoff_step,signoff_tile_eco) ) & \
		( $(call signoff_step,top_layout); $(call signoff_step,power_sources); $(call signoff_step,eco_top) ); wait
	@$(call signoff_step,signoff_top)
	@$(call signoff_step,signoff_top_eco)
	@$(foreach name,$(SIGNOFF_CHECKS) $(SIGNOFF_ECO_CHECKS) $(SIGNOFF_FAULTS) handoff handoff_sdc_fault, \
		$(call signoff_step,$(name));)
	@failed=$$(grep -c '^[a-z_]* *FAIL ' $(CHECKS)/signoff/summary.txt); \
	echo "signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed, logs in $(CHECKS)/signoff"; \
	test $$failed -eq 0

include flow/eco.mk
include flow/handoff.mk
