# Tool commands of the flow

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
HOOK_DIR := $(CURDIR)/tools/hooks
SYNTH_SCRIPT := tools/synth.tcl
SIGNOFF_SDC_DIR := /opt/signoff

# Synthesize one level: $(1) top, $(2) sources, $(3) constraints, $(4) output folder, $(5) black boxes, $(6) block views
define run_synth
	mkdir -p $(4)
	SYN_TOP=$(1) SYN_FILES="$(2)" SYN_SDC=$(3) SYN_OUT=$(4)/$(1).v SYN_REPORTS=$(4) \
	SYN_THREADS=$(THREADS) SYN_INCLUDES="rtl/common" SYN_BLACKBOXES="$(5)" \
	SYN_LIBS="$(SYNTH_LIBS)" SYN_MACRO_LIBS="$(MACRO_LIBS) $(6)" SYN_LEFS="$(SYNTH_LEFS)" \
	SYN_WITHDRAWN=$(WITHDRAWN) SYN_FLOW_DONT_USE="$(FLOW_DONT_USE)" SYN_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 || (tail -20 $(4)/synth.log; exit 1)
	grep -h "FLOW-040\|FLOW-042" $(4)/synth.log
endef

# Run one layout stage: $(1) settings, $(2) script, $(3) log
define run_layout
	env HOOK_DIR=$(HOOK_DIR) $(1) $(LAYOUT_TOOL) -exit $(2) > $(3) 2>&1 || (tail -30 $(3); exit 1)
endef

# Prove a placed netlist equal to the RTL, with scan held off: $(1) top, $(2) sources, $(3) netlist, $(4) folder,
# $(5) black boxes, $(6) their views
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs below.
define run_equiv
	mkdir -p $(4)/in
	$(PYTHON) tools/equiv_job.py --top $(1) --netlist $(3) --folder $(4) --hints $(dir $(3))synth/stages \
	  --libs $(SYNTH_LIBS) $(MACRO_LIBS) $(6) --threads $(THREADS)
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS) $(6),--lib $(lib)) \
	  $(foreach box,$(5),--blackbox $(box)) --remove-port scan_out \
	  -I rtl/common -o $$(realpath $(4))/in/ref.v $(2) > $(4)/ref.log 2>&1 || (tail -20 $(4)/ref.log; exit 1)
	cd $$(realpath $(4)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef

# Simulate a netlist with the kit's cell models and their timing off: $(1) file list, $(2) top, $(3) log
define run_netlist_sim
	$(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads 4 > $(3) 2>&1 || (tail -20 $(3); exit 1)
endef

# Simulate RTL in four states: $(1) file list, $(2) top, $(3) log
define run_rtl_sim
	$(SIM_TOOL) sim -f $(1) --top $(2) -I rtl/common --threads 4 > $(3) 2>&1 || (tail -20 $(3); exit 1)
endef
