# Synthesis, place and route and equivalence tools: the only place that names them
SYNTH_EXE := gatesyn
PNR_EXE := $(shell command -v laypnr)
EQUIV_EXE := eqcheck

# Steps that only laypnr's own commands and options do, as procedures that the flow's
# hooks and reports source
LAYOUT_TOOL_HOOKS = tools/hooks/layout_steps.tcl
LAYOUT_TOOL_VARIABLES = OPENROAD_EXE=$(PNR_EXE) LAYOUT_STEPS_TCL=$(CURDIR)/tools/hooks/layout_steps.tcl

# Dish partition synthesis, with the RTL's own parameter values
build/dbf_dish/synth/synth.v: $(call sums,tools/synth.tcl) $(call sums,constraints/dbf_dish.func.sdc) $(call sums,$(wildcard rtl/common/*.sv)) $(call sums,$(wildcard rtl/dish/*.sv))
	mkdir -p build/dbf_dish/synth
	$(SYNTH_EXE) --run-record build/dbf_dish/synth/run.json tools/synth.tcl dbf_dish constraints/dbf_dish.func.sdc \
	  build/dbf_dish/synth "" $(wildcard rtl/common/*.sv) $(wildcard rtl/dish/*.sv) \
	  > build/dbf_dish/synth/synth.log 2>&1 || (tail -20 build/dbf_dish/synth/synth.log; exit 1)
	grep -E "FLOW-040|^(cells|registers|area|worst slack)" build/dbf_dish/synth/synth.log

# Equivalence of the placed netlist with the RTL. The checker refuses paths through
# links, so it runs in the real build folder with its inputs one folder below.
DISH_EQ = $(realpath build)/dbf_dish/eq
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equivalence-dish
equivalence-dish: build/dbf_dish/placed/timing.rpt tools/dbf_dish.eq.yaml
	rm -rf $(DISH_EQ) && mkdir -p $(DISH_EQ)/in
	$(SYNTH_EXE) ref --top dbf_dish $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(DISH_EQ)/in/ref.v $(wildcard rtl/common/*.sv) $(wildcard rtl/dish/*.sv) \
	  > $(DISH_EQ)/ref.log 2>&1 || (cat $(DISH_EQ)/ref.log; exit 1)
	python3 tools/drop_port.py scan_out build/dbf_dish/placed/dbf_dish.v $(DISH_EQ)/in/net.v
	cp -r build/dbf_dish/synth/stages $(DISH_EQ)/in/stages
	sed 's|@SLOW_LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' tools/dbf_dish.eq.yaml > $(DISH_EQ)/job.yaml
	cd $(DISH_EQ) && $(EQUIV_EXE) --config job.yaml > eq.log 2>&1; status=$$?; tail -20 eq.log; exit $$status

comma := ,
space := $(subst ,, )
