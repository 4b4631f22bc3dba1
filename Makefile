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

.PHONY: synth floorplan place cts global-route route final gds picture netlist equivalence early model-check check-floorplan check-floorplan-fault ci clean FORCE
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

# the README's picture of the routed top, from the flow's own picture
readme-picture: build/bdc_top/reports/final.png
	convert $< -resize 640x -colors 64 PNG8:doc/img/bdc_top_routed.png
