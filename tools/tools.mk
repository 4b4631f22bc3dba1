SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS ?= 4

# the layout tool's own settings, sourced by the stages that name them
LAYOUT_HOOKS := tools/hooks

# synthesis of one level: $(call synthesize,LEVEL)
synthesize = LEVEL=$(1) OUT=build/$(1) RTL="$(RTL_$(1))" SDC=constraints/$(1).func.sdc \
	BLOCKS="$(BLOCKS_$(1))" MACRO_LIBS="$(MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(SYNTH) --run-record build/$(1)/reports/synth.run.json tools/synth.tcl >build/$(1)/logs/synth.log 2>&1

# one layout stage: $(call layout,LEVEL,STAGE)
layout = LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	$(PNR) -exit -no_splash -threads $(THREADS) flow/lib/$(2).tcl >build/$(1)/logs/$(2).log 2>&1

# what each tool run depends on besides its files
SYNTH_SETTINGS := $(shell $(SYNTH) --version)
PNR_SETTINGS := $(shell $(PNR) --version) threads $(THREADS)

include tools/sim.mk
include tools/equivalence.mk
