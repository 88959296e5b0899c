# Tool commands of the flow

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
HOOK_DIR := $(CURDIR)/tools/hooks
SYNTH_SCRIPT := tools/synth.tcl

# Synthesize one level: $(1) top, $(2) sources, $(3) constraints, $(4) output folder, $(5) black boxes, $(6) block views
define run_synth
	mkdir -p $(4)
	SYN_TOP=$(1) SYN_FILES="$(2)" SYN_SDC=$(3) SYN_OUT=$(4)/$(1).v SYN_REPORTS=$(4) \
	SYN_THREADS=$(THREADS) SYN_INCLUDES="rtl/common" SYN_BLACKBOXES="$(5)" \
	SYN_LIBS="$(SYNTH_LIBS)" SYN_MACRO_LIBS="$(MACRO_LIBS) $(6)" SYN_LEFS="$(SYNTH_LEFS)" \
	SYN_WITHDRAWN=$(WITHDRAWN) SYN_FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 || (tail -20 $(4)/synth.log; exit 1)
	grep -h "FLOW-040\|FLOW-042" $(4)/synth.log
endef

# Run one layout stage: $(1) settings, $(2) script, $(3) log
define run_layout
	env HOOK_DIR=$(HOOK_DIR) $(1) $(LAYOUT_TOOL) -exit $(2) > $(3) 2>&1 || (tail -30 $(3); exit 1)
endef

# Prove a netlist equal to the RTL: $(1) job file
define run_equiv
	$(EQUIV_TOOL) --config $(1)
endef
