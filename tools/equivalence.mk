# equivalence of a level's netlist to its RTL: $(call equivalence,LEVEL,NETLIST)
EQUIV_CLOCKS := clk
EQUIV_BUDGET_bdc_tile := 1800
EQUIV_BUDGET_bdc_top := 3600

equivalence = RTL="$(RTL_$(1))" BLOCKS="$(BLOCKS_$(1))" MACRO_LIBS="$(MACRO_LIBS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) CLOCKS="$(EQUIV_CLOCKS)" THREADS=$(THREADS) BUDGET=$(EQUIV_BUDGET_$(1)) \
	bash tools/equivalence.sh $(1) $(2) >build/$(1)/logs/equivalence.log 2>&1; \
	status=$$?; tail -n 8 build/$(1)/logs/equivalence.log; exit $$status
