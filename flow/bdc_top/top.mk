# the tile's abstract and timing views, and the top's layout stages, which read them

TILE_VIEWS := build/bdc_tile/views/bdc_tile.lef $(foreach corner,ss tt ff,build/bdc_tile/views/bdc_tile_$(corner).lib)
# the top's layout reads the tile by views whose port arcs give the tile's port budgets
BUDGET_VIEWS_TILE := $(foreach corner,ss ff,build/bdc_tile/views/bdc_tile_budget_$(corner).lib)

.PHONY: views top-report tile-budgets

views: $(TILE_VIEWS) $(BUDGET_VIEWS_TILE)

# one session a corner, so that each view carries only its own corner's delays; a view is written
# again when the content of its inputs changes
build/bdc_tile/views_%.stamp: FORCE build/bdc_tile/final.odb flow/bdc_tile/views.tcl constraints/bdc_tile.func.sdc
	$(call stamp,$(PNR_SETTINGS) views $*)

build/bdc_tile/views/bdc_tile_%.lib: build/bdc_tile/views_%.stamp
	@mkdir -p $(@D) build/bdc_tile/logs
	CORNER=$* PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -exit -no_splash -threads $(THREADS) flow/bdc_tile/views.tcl \
		>build/bdc_tile/logs/views_$*.log 2>&1

build/bdc_tile/views/bdc_tile.lef: build/bdc_tile/views/bdc_tile_ss.lib

build/bdc_tile/views/bdc_tile_budget_%.lib: build/bdc_tile/views/bdc_tile_%.lib constraints/bdc_tile.func.sdc \
		scripts/budget_view.py
	python3 scripts/budget_view.py --lib $< --sdc constraints/bdc_tile.func.sdc \
		--insertion build/bdc_tile/views/bdc_tile_$*.insertion --corner $* --out $@

top_stage = LEVEL=bdc_top PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR) -exit -no_splash -threads $(THREADS) \
	flow/bdc_top/stage_$(1).tcl >build/bdc_top/logs/$(1).log 2>&1

build/bdc_top/floorplan.stamp: build/bdc_tile/views/bdc_tile.lef build/bdc_tile/views/bdc_tile_budget_ss.lib

build/bdc_top/floorplan.odb: build/bdc_top/floorplan.stamp
	$(call top_stage,floorplan)
	@cat build/bdc_top/reports/floorplan_utilization.txt

build/bdc_top/placed.odb: build/bdc_top/placed.stamp
	$(call top_stage,place)
	@cat build/bdc_top/reports/placed_summary.txt build/bdc_top/reports/placed_utilization.txt

# worst paths with their geometry, and a picture of the placed top
top-report: build/bdc_top/reports/placed_paths.txt build/bdc_top/reports/placed.png

build/bdc_top/reports/placed_paths.txt: build/bdc_top/placed.odb flow/bdc_top/stage_timing.tcl
	$(call top_stage,timing)
	@cat build/bdc_top/reports/placed_timing.txt

build/bdc_top/reports/placed.png: build/bdc_top/placed.odb flow/bdc_top/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE=placed PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_splash flow/bdc_top/picture.tcl \
		>build/bdc_top/logs/picture.log 2>&1

# the top's clock tree: its scripts stay out of the stamps of the floorplan and placement
# and the reports on routed databases stay out of every stamp
LEVEL_FILES = $(filter-out flow/$(1)/clock.tcl flow/$(1)/route.tcl flow/$(1)/views.tcl flow/$(1)/stage_cts.tcl \
	flow/$(1)/clock_report.tcl flow/$(1)/cut_traffic.tcl flow/$(1)/tile_budgets.tcl $(TOP_ROUTE_FILES),$(wildcard flow/$(1)/*.tcl))

build/bdc_top/cts.stamp: flow/bdc_top/stage_cts.tcl flow/bdc_top/clock_report.tcl

# insertion and skew at SS and FF, one session a corner
build/bdc_top/cts.odb: build/bdc_top/cts.stamp
	$(call top_stage,cts)
	CORNER=ss PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -exit -no_splash -threads $(THREADS) flow/bdc_top/clock_report.tcl \
		>build/bdc_top/logs/clock_report_ss.log 2>&1
	CORNER=ff PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -exit -no_splash -threads $(THREADS) flow/bdc_top/clock_report.tcl \
		>build/bdc_top/logs/clock_report_ff.log 2>&1
	@cat build/bdc_top/reports/cts_summary.txt
	@sed -n 3,13p build/bdc_top/reports/cts_clock_ss.txt

# the top's routing stages, which read the tile's views at both corners, and stay out of the
# stamps of the stages before them
TOP_ROUTE_FILES := flow/bdc_top/routing.tcl flow/bdc_top/stage_global_route.tcl flow/bdc_top/stage_route.tcl \
	flow/bdc_top/stage_final.tcl

TOP_HOOKS := $(wildcard $(LAYOUT_HOOKS)/bdc_top/*.tcl)

build/bdc_top/global_route.stamp: flow/bdc_top/routing.tcl flow/bdc_top/stage_global_route.tcl $(BUDGET_VIEWS_TILE) \
	$(TOP_HOOKS)
build/bdc_top/routed.stamp: flow/bdc_top/routing.tcl flow/bdc_top/stage_route.tcl $(BUDGET_VIEWS_TILE) $(TOP_HOOKS)
build/bdc_top/final.stamp: flow/bdc_top/routing.tcl flow/bdc_top/stage_final.tcl $(BUDGET_VIEWS_TILE)

build/bdc_top/global_route.odb: build/bdc_top/global_route.stamp
	$(call top_stage,global_route)
	@cat build/bdc_top/reports/global_route_summary.txt

build/bdc_top/routed.odb: build/bdc_top/routed.stamp
	$(call top_stage,route)
	@cat build/bdc_top/reports/routed_summary.txt

build/bdc_top/final.odb: build/bdc_top/final.stamp
	$(call top_stage,final)
	@cat build/bdc_top/reports/final_summary.txt

# the tiles' own layout goes in whole; the memories have no layout in the kit and stay
# empty cells under their own name
build/bdc_top/final.gds: build/bdc_top/final.def build/bdc_tile/final.gds flow/bdc_top/stream_gds.py
	$(PYTHON_EXE) flow/bdc_top/stream_gds.py --def $< --platform $(PLATFORM_DIR) --top bdc_top \
		--lef build/bdc_tile/views/bdc_tile.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
		--block build/bdc_tile/final.gds --black-box fakeram_256x64 --out $@ >build/bdc_top/logs/gds.log 2>&1
	@tail -n 4 build/bdc_top/logs/gds.log

build/bdc_top/reports/final.png: build/bdc_top/final.def flow/bdc_top/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE=final PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_splash flow/bdc_top/picture.tcl \
		>build/bdc_top/logs/picture_final.log 2>&1

# The top's arrival at each tile pin and the time by which it needs each tile output, against
# the tile's own port budgets: setup at SS and hold at FF in both modes, one session each
BUDGET_TOP ?= build/bdc_top
BUDGET_VIEWS ?= build/bdc_tile/views
BUDGET_CHECKS ?= build/checks/$(subst /,_,$(BUDGET_TOP))

# $(call budget_session,MODE,CORNER,TILE_SDC,PREFIX)
budget_session = MODE=$(1) CORNER=$(2) TOP_DIR=$(BUDGET_TOP) TILE_VIEWS=$(BUDGET_VIEWS) TILE_SDC=$(3) \
	OUT=$(BUDGET_CHECKS)/$(4)tile_budgets_$(1)_$(2).txt PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call check_session,flow/bdc_top/tile_budgets.tcl,$(BUDGET_CHECKS)/$(4)tile_budgets_$(1)_$(2).log); \
	status=$$?; grep -E '^(tile budgets|Error)' $(BUDGET_CHECKS)/$(4)tile_budgets_$(1)_$(2).log; exit $$status

tile-budgets:
	@mkdir -p $(BUDGET_CHECKS)
	@status=0; \
	for mode in func shift; do \
		for corner in ss ff; do \
			( $(call budget_session,$${mode},$${corner},constraints/bdc_tile.$${mode}.sdc) ) || status=1; \
		done; \
	done; \
	grep -h FAIL $(BUDGET_CHECKS)/tile_budgets_*.txt; \
	exit $$status

# the tile's constraints with the budget of its tightest pin at SS cut by the largest headroom
# that the check found; the check must fail on that pin
tile-budgets-fault: tile-budgets
	@mkdir -p $(BUDGET_CHECKS)/fault
	python3 scripts/cut_tile_budget.py --report $(BUDGET_CHECKS)/tile_budgets_func_ss.txt \
		--sdc constraints/bdc_tile.func.sdc --out $(BUDGET_CHECKS)/fault/bdc_tile.func.sdc >$(BUDGET_CHECKS)/fault/cut.txt
	@cat $(BUDGET_CHECKS)/fault/cut.txt
	@if ( $(call budget_session,func,ss,$(BUDGET_CHECKS)/fault/bdc_tile.func.sdc,fault_) ); then \
		echo "tile-budgets-fault: the cut budget passed"; exit 1; \
	fi
	@pin="$$(sed -n 's/^cut \([^ ]*\) \([^ ]*\) .*/\1 \2/p' $(BUDGET_CHECKS)/fault/cut.txt)"; \
	grep -E "^$${pin% *} +$$(printf '%s' "$${pin#* }" | sed 's/[*]/[*]/g') .* FAIL$$" $(BUDGET_CHECKS)/fault_tile_budgets_func_ss.txt \
		|| { echo "tile-budgets-fault: $$pin was not among the failures"; exit 1; }
	@echo "tile-budgets-fault: the cut budget was caught"
