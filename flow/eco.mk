# Release 1.1: the slice's functional ECO on release 1.0.1's routed slice, and the top's layout of release 1.0.1
# The new netlist is the resynthesized RTL with the start's scan chains; the layout stage takes it into the routed
# start, so that cells and wires that still serve stay where they are.

ECO := $(SLICE)/eco
SLICE_CHAINS := $(ECO)/scan_chains.txt
TOP_CHAINS := $(ECO)/top_scan_chains.txt
FLOORPLAN_SLICE := $(BASE_SLICE)
ECO_SLICE_ENV = $(ROUTE_SLICE_ENV) INPUT_DB=$(BASE_SLICE)/6_final.odb ECO_NETLIST=$(ECO)/dpe_slice.v

$(STAMPS)/eco-netlist.hash: FORCE $(SLICE)/synth/dpe_slice.v $(BASE_SLICE)/6_final.odb
	@$(PYTHON) $(FLOW)/stamp.py $@ $(SLICE)/synth/dpe_slice.v $(BASE_SLICE)/6_final.v $(BASE_SLICE)/scan_chains.txt \
	  $(BASE_TOP)/scan_chains.txt $(FLOW)/eco_netlist.py
$(STAMPS)/eco-slice.hash: FORCE $(ECO)/dpe_slice.v
	@$(PYTHON) $(FLOW)/stamp.py $@ $(ECO)/dpe_slice.v $(BASE_SLICE)/6_final.def $(FLOW)/corners.tcl $(FLOW)/eco.tcl \
	  $(HOOK_DIR)/eco_update.tcl $(HOOK_DIR)/route_repair.tcl "$(THREADS)"

# The new netlist with the start's chains, and both levels' chain descriptions
$(ECO)/dpe_slice.v $(SLICE_CHAINS) $(TOP_CHAINS) &: $(STAMPS)/eco-netlist.hash $(SLICE)/synth/dpe_slice.v
	mkdir -p $(ECO)
	$(PYTHON) $(FLOW)/eco_netlist.py --new $(SLICE)/synth/dpe_slice.v --start $(BASE_SLICE)/6_final.v \
	  --chains $(BASE_SLICE)/scan_chains.txt --top-chains $(BASE_TOP)/scan_chains.txt --slices 4 \
	  --out $(ECO)/dpe_slice.v --out-chains $(SLICE_CHAINS) --out-top-chains $(TOP_CHAINS) --report $(ECO)/flops.txt

# The ECO on the routed slice, to the final database
route-slice: $(SLICE)/6_final.odb
$(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.spef &: $(STAMPS)/eco-slice.hash $(ECO)/dpe_slice.v
	$(call run_layout,$(ECO_SLICE_ENV),$(FLOW)/eco.tcl,$(SLICE)/5_eco.log)
	$(PYTHON) $(FLOW)/check_cells.py --withdrawn $(WITHDRAWN) --level slice-final $(SLICE)/6_final.def | tee $(SLICE)/cells_final.txt

# The top keeps release 1.0.1's routed layout; its GDS takes the slice's new one
route-top: $(TOP)/6_final.odb
$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(BASE_TOP)/6_final.def
	mkdir -p $(TOP)
	cp $(foreach suffix,odb def v spef,$(BASE_TOP)/6_final.$(suffix)) $(TOP)/

# The top's final DEF is release 1.0.1's, byte for byte
# The sign-off's frozen check refuses a start that equals the final layout, so it keeps the top's ports, netlist,
# tree and logic against the start's netlist, and this check keeps its placement, pins and outline.
LAYOUT_CHECKS := top-layout
TOP_LAYOUT_DEF ?= $(TOP)/6_final.def
.PHONY: top-layout
top-layout:
	echo "$$(awk '$$2 == "dpe_top/6_final.def" {print $$1}' $(BASE_HASHES))  $(TOP_LAYOUT_DEF)" | sha256sum --check
