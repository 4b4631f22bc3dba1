# the block for chip integration, from the leakage recovery databases of both levels

.PHONY: handoff handoff-fault handoff-sdc-fault

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_TOP ?= build/bdc_top/eco
HANDOFF_TILE ?= build/bdc_tile/eco
HANDOFF_CORNERS := ss tt ff

HANDOFF_FILES := bdc_top.gds bdc_top.lef $(foreach corner,$(HANDOFF_CORNERS),bdc_top_$(corner).lib) \
	bdc_top.v bdc_tile.v $(foreach corner,$(HANDOFF_CORNERS),bdc_top_$(corner).spef bdc_tile_$(corner).spef) \
	bdc_top.func.sdc bdc_top.shift.sdc

HANDOFF_INPUTS := $(addprefix $(HANDOFF_TOP)/,final.odb final.def final.gds final.v \
		$(foreach corner,$(HANDOFF_CORNERS),final_$(corner).spef)) \
	$(addprefix $(HANDOFF_TILE)/,final.gds final.v views/bdc_tile.lef \
		$(foreach corner,$(HANDOFF_CORNERS),final_$(corner).spef views/bdc_tile_$(corner).lib))

# the manifest of a folder that holds the hand-off's files
handoff_manifest = python3 scripts/handoff_manifest.py --out $(1)/manifest.sha256 $(addprefix $(1)/,$(HANDOFF_FILES))

handoff_session = TOP_ECO=$(HANDOFF_TOP) TILE_ECO=$(HANDOFF_TILE) OUT=$(HANDOFF_DIR) WORK=$(HANDOFF_WORK) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -exit -no_splash -threads $(THREADS) $(1) >$(2) 2>&1

handoff: $(HANDOFF_DIR)/manifest.sha256

$(HANDOFF_DIR)/manifest.sha256: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_WORK)/tile_views.txt \
		scripts/handoff_manifest.py
	$(call handoff_manifest,$(HANDOFF_DIR))

# The databases are taken as they are and never rebuilt from here. Their hashes are
# rewritten only when their content changes, and a missing or empty one fails.
$(HANDOFF_WORK)/inputs.sha256: FORCE scripts/handoff_manifest.py
	@mkdir -p $(@D) $(HANDOFF_DIR)
	@python3 scripts/handoff_manifest.py --out $@.new $(HANDOFF_INPUTS) >$@.log || \
		{ cat $@.log; rm -f $(HANDOFF_DIR)/manifest.sha256; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the tile's clock insertion in its own slow and fast views
$(HANDOFF_WORK)/tile_views.txt: $(HANDOFF_WORK)/inputs.sha256 scripts/check_views.py
	@python3 scripts/check_views.py $(HANDOFF_TILE)/views/bdc_tile_ss.lib $(HANDOFF_TILE)/views/bdc_tile_ff.lib >$@.new; \
	status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# one session a corner, so that each model carries only its own corner's delays
$(HANDOFF_DIR)/bdc_top_%.lib: $(HANDOFF_WORK)/inputs.sha256 flow/handoff/model.tcl flow/bdc_top/setup.tcl \
		constraints/bdc_top.func.sdc
	@rm -f $@
	@CORNER=$* $(call handoff_session,flow/handoff/model.tcl,$(HANDOFF_WORK)/model_$*.log); status=$$?; \
	grep -E '^(model|FAIL) ' $(HANDOFF_WORK)/model_$*.log; \
	test $$status -eq 0 && test -s $@

$(HANDOFF_DIR)/bdc_top.lef: $(HANDOFF_WORK)/inputs.sha256 flow/handoff/abstract.tcl flow/bdc_top/setup.tcl
	@rm -f $@
	$(call handoff_session,flow/handoff/abstract.tcl,$(HANDOFF_WORK)/abstract.log)
	@cat $(HANDOFF_WORK)/bdc_top_pins.txt

# the layout that the sign-off of the top's leakage recovery read, with the tiles' own layout
# merged in and the memories as empty cells under their own name, taken as it is
$(HANDOFF_DIR)/bdc_top.gds: $(HANDOFF_WORK)/inputs.sha256
	cp $(HANDOFF_TOP)/final.gds $@

$(HANDOFF_DIR)/bdc_top.v: $(HANDOFF_WORK)/inputs.sha256
	cp $(HANDOFF_TOP)/final.v $@

$(HANDOFF_DIR)/bdc_tile.v: $(HANDOFF_WORK)/inputs.sha256
	cp $(HANDOFF_TILE)/final.v $@

$(HANDOFF_DIR)/bdc_top_%.spef: $(HANDOFF_WORK)/inputs.sha256
	cp $(HANDOFF_TOP)/final_$*.spef $@

$(HANDOFF_DIR)/bdc_tile_%.spef: $(HANDOFF_WORK)/inputs.sha256
	cp $(HANDOFF_TILE)/final_$*.spef $@

# the constraints of each mode with the budgets' reference register named, so that they read
# without the sign-off command's helper; a second session reads the copy alone and must give
# the slacks of the project's constraints
$(HANDOFF_DIR)/bdc_top.%.sdc: $(HANDOFF_WORK)/inputs.sha256 flow/handoff/sdc.tcl constraints/bdc_top.%.sdc \
		flow/bdc_top/setup.tcl flow/lib/corners.tcl
	@rm -f $@
	@MODE=$* $(call handoff_session,flow/handoff/sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log); status=$$?; \
	grep -E '^(sdc|FAIL) ' $(HANDOFF_WORK)/sdc_$*.log; test $$status -eq 0 || exit 1; \
	slacks="$$(sed -n 's/^slacks //p' $(HANDOFF_WORK)/sdc_$*.log)"; test -n "$$slacks" || exit 1; \
	MODE=$* CHECK="$$slacks" $(call handoff_session,flow/handoff/sdc.tcl,$(HANDOFF_WORK)/sdc_check_$*.log); \
	status=$$?; grep -E '^(sdc|FAIL) ' $(HANDOFF_WORK)/sdc_check_$*.log; \
	test $$status -eq 0 && test -s $@

# the manifest step with one file of the hand-off missing
handoff-fault:
	@rm -rf $(CHECKS)/fault_handoff
	@mkdir -p $(CHECKS)/fault_handoff
	@for name in $(HANDOFF_FILES); do echo $$name >$(CHECKS)/fault_handoff/$$name; done
	rm $(CHECKS)/fault_handoff/bdc_tile.v
	@if $(call handoff_manifest,$(CHECKS)/fault_handoff) >$(CHECKS)/fault_handoff/manifest.log 2>&1; then \
		echo "handoff-fault: the manifest took a missing file"; exit 1; \
	fi
	@grep '^FAIL ' $(CHECKS)/fault_handoff/manifest.log
	@test ! -e $(CHECKS)/fault_handoff/manifest.sha256
	@echo "handoff-fault: the missing file was caught"

# the second session of the constraints' copy, given a copy that counts the budgets from the
# clock edge in place of the named register, must refuse it
handoff-sdc-fault: $(HANDOFF_DIR)/bdc_top.func.sdc
	@rm -rf $(CHECKS)/fault_sdc
	@mkdir -p $(CHECKS)/fault_sdc
	sed -E 's/-reference_pin \[get_pins \{[^}]*\}\]//' $(HANDOFF_DIR)/bdc_top.func.sdc >$(CHECKS)/fault_sdc/bdc_top.func.sdc
	@! grep -q reference_pin $(CHECKS)/fault_sdc/bdc_top.func.sdc
	@slacks="$$(sed -n 's/^slacks //p' $(HANDOFF_WORK)/sdc_func.log)"; test -n "$$slacks" || exit 1; \
	if MODE=func CHECK="$$slacks" TOP_ECO=$(HANDOFF_TOP) TILE_ECO=$(HANDOFF_TILE) OUT=$(CHECKS)/fault_sdc \
		WORK=$(CHECKS)/fault_sdc PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -exit -no_splash -threads $(THREADS) \
		flow/handoff/sdc.tcl >$(CHECKS)/fault_sdc/check.log 2>&1; then \
		echo "handoff-sdc-fault: the copy without its reference register passed"; exit 1; \
	fi
	@grep '^FAIL sdc func' $(CHECKS)/fault_sdc/check.log
	@echo "handoff-sdc-fault: the copy without its reference register was caught"
