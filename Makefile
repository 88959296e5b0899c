# Emuwren-DPE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
THREADS ?= 8
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_NETLISTS ?= $(PDK_ROOT)/asap7/netlist

include tools/tools.mk

# Sources and constraints
COMMON_RTL := rtl/common/dpe_pkg.sv $(filter-out rtl/common/dpe_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL ?= $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))
SLICE_SDC ?= constraints/dpe_slice.sdc
TOP_SDC ?= constraints/dpe_top.sdc

# Kit views at the slow corner, every flavor
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavor,RVT LVT SLVT,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_2*.lib*))))
MACROS := fakeram_256x64 fakeram7_256x32 fakeram7_256x34
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Cells the flow replaces or never needs, beside the withdrawn list
FLOW_DONT_USE := DFFHQx4* DFFL* SDFL* DFFASR* ICG* DHL* DLL*

CELLS := $(BUILD)/cells
WITHDRAWN := $(CELLS)/withdrawn.txt
STAMPS := $(BUILD)/stamps
SLICE := $(BUILD)/dpe_slice
TOP := $(BUILD)/dpe_top
FLOW := flow

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_DIR=$(CURDIR)/$(FLOW) \
  WITHDRAWN=$(CURDIR)/$(WITHDRAWN) FLOW_DONT_USE="$(FLOW_DONT_USE)"
SLICE_ENV = $(LAYOUT_ENV) LEVEL=dpe_slice SDC=$(SLICE_SDC) OUT=$(SLICE) BLOCK_LEFS= BLOCK_LIBS= BLOCK_CHAINS=
TOP_ENV = $(LAYOUT_ENV) LEVEL=dpe_top SDC=$(TOP_SDC) OUT=$(TOP) \
  BLOCK_LEFS=$(SLICE)/abstract/dpe_slice.lef BLOCK_LIBS=$(SLICE)/abstract/dpe_slice_ss.lib \
  BLOCK_CHAINS=$(SLICE)/scan_chains.txt

.PHONY: all cells synth-slice synth-top floorplan-slice floorplan-top place-slice place-top place \
  check check-cells check-floorplan check-floorplan-slice check-cases bench signoff-early signoff-early-slice \
  signoff-early-top-synth ci model-tests equiv-slice equiv-top picture clean FORCE

all: gds

# Content stamps: each is rewritten only when its inputs' hash moves
# A stamp waits for the files that it hashes, or a fresh build would hash them before they exist and run again.
$(STAMPS)/cells.hash: FORCE
	@$(PYTHON) $(FLOW)/stamp.py $@ $(FLOW)/cell_list.py $(wildcard $(KIT_NETLISTS)/*.cdl) $(SYNTH_LIBS)
$(STAMPS)/synth-slice.hash: FORCE $(WITHDRAWN)
	@$(PYTHON) $(FLOW)/stamp.py $@ $(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) $(WITHDRAWN) "$(FLOW_DONT_USE)"
$(STAMPS)/synth-top.hash: FORCE $(WITHDRAWN) $(SLICE)/abstract/dpe_slice_ss.lib
	@$(PYTHON) $(FLOW)/stamp.py $@ $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(WITHDRAWN) "$(FLOW_DONT_USE)" \
	  $(SLICE)/abstract/dpe_slice_ss.lib
$(STAMPS)/floorplan-slice.hash: FORCE $(SLICE)/synth/dpe_slice.v
	@$(PYTHON) $(FLOW)/stamp.py $@ $(SLICE)/synth/dpe_slice.v $(SLICE_SDC) $(FLOW)/platform.tcl \
	  $(FLOW)/floorplan_slice.tcl $(FLOW)/pdn_slice.tcl $(FLOW)/scan_swap.tcl $(HOOK_DIR)/floorplan.tcl
$(STAMPS)/place-slice.hash: FORCE $(SLICE)/2_floorplan.odb
	@$(PYTHON) $(FLOW)/stamp.py $@ $(SLICE)/2_floorplan.odb $(FLOW)/place.tcl $(FLOW)/scan_stitch.tcl \
	  $(FLOW)/abstract.tcl $(HOOK_DIR)/place.tcl "$(THREADS)"
$(STAMPS)/floorplan-top.hash: FORCE $(TOP)/synth/dpe_top.v $(SLICE)/abstract/dpe_slice.lef
	@$(PYTHON) $(FLOW)/stamp.py $@ $(TOP)/synth/dpe_top.v $(TOP_SDC) $(FLOW)/platform.tcl \
	  $(FLOW)/floorplan_top.tcl $(FLOW)/pdn_top.tcl $(FLOW)/scan_swap.tcl $(HOOK_DIR)/floorplan.tcl \
	  $(SLICE)/abstract/dpe_slice.lef $(SLICE)/abstract/dpe_slice_ss.lib
$(STAMPS)/place-top.hash: FORCE $(TOP)/2_floorplan.odb $(SLICE)/scan_chains.txt
	@$(PYTHON) $(FLOW)/stamp.py $@ $(TOP)/2_floorplan.odb $(FLOW)/place.tcl $(FLOW)/scan_stitch.tcl \
	  $(HOOK_DIR)/place.tcl $(SLICE)/scan_chains.txt "$(THREADS)"

# Withdrawn cell list, from the installed kit
cells: $(WITHDRAWN)
$(WITHDRAWN): $(STAMPS)/cells.hash
	$(PYTHON) $(FLOW)/cell_list.py --platform $(PLATFORM_DIR) --netlists $(KIT_NETLISTS) -o $@

# Synthesis
synth-slice: $(SLICE)/synth/dpe_slice.v
$(SLICE)/synth/dpe_slice.v: $(STAMPS)/synth-slice.hash $(WITHDRAWN)
	$(call run_synth,dpe_slice,$(SLICE_RTL),$(SLICE_SDC),$(SLICE)/synth,,)
	$(PYTHON) $(FLOW)/check_cells.py --withdrawn $(WITHDRAWN) --level slice-synth $@ | tee $(SLICE)/synth/cells.txt

synth-top: $(TOP)/synth/dpe_top.v
$(TOP)/synth/dpe_top.v: $(STAMPS)/synth-top.hash $(WITHDRAWN) $(SLICE)/abstract/dpe_slice_ss.lib
	$(call run_synth,dpe_top,$(TOP_RTL),$(TOP_SDC),$(TOP)/synth,dpe_slice,$(SLICE)/abstract/dpe_slice_ss.lib)
	$(PYTHON) $(FLOW)/check_cells.py --withdrawn $(WITHDRAWN) --level top-synth $@ | tee $(TOP)/synth/cells.txt

# Slice floorplan and placement, then its abstract for the top
floorplan-slice: $(SLICE)/2_floorplan.odb
$(SLICE)/2_floorplan.odb: $(STAMPS)/floorplan-slice.hash $(SLICE)/synth/dpe_slice.v
	mkdir -p $(SLICE)
	$(call run_layout,$(SLICE_ENV) NETLIST=$(SLICE)/synth/dpe_slice.v,$(FLOW)/floorplan_slice.tcl,$(SLICE)/2_floorplan.log)

place-slice: $(SLICE)/3_place.odb
SLICE_VIEWS := $(foreach corner,ss tt ff,$(SLICE)/abstract/dpe_slice_$(corner).lib)
$(SLICE)/3_place.odb $(SLICE)/scan_chains.txt $(SLICE)/abstract/dpe_slice.lef $(SLICE_VIEWS) &: \
  $(STAMPS)/place-slice.hash $(SLICE)/2_floorplan.odb
	$(call run_layout,$(SLICE_ENV) INPUT_DB=$(SLICE)/2_floorplan.odb,$(FLOW)/place.tcl,$(SLICE)/3_place.log)
	$(PYTHON) $(FLOW)/check_cells.py --withdrawn $(WITHDRAWN) --level slice-place $(SLICE)/3_place.def | tee $(SLICE)/cells.txt
	$(call run_layout,$(SLICE_ENV) CORNER=SS INPUT_DB=$(SLICE)/3_place.odb,$(FLOW)/abstract.tcl,$(SLICE)/abstract_ss.log)
	$(call run_layout,$(SLICE_ENV) CORNER=TT INPUT_DB=$(SLICE)/3_place.odb,$(FLOW)/abstract.tcl,$(SLICE)/abstract_tt.log)
	$(call run_layout,$(SLICE_ENV) CORNER=FF INPUT_DB=$(SLICE)/3_place.odb,$(FLOW)/abstract.tcl,$(SLICE)/abstract_ff.log)

# Top floorplan and placement
floorplan-top: $(TOP)/2_floorplan.odb
$(TOP)/2_floorplan.odb: $(STAMPS)/floorplan-top.hash $(TOP)/synth/dpe_top.v
	mkdir -p $(TOP)
	$(call run_layout,$(TOP_ENV) NETLIST=$(TOP)/synth/dpe_top.v,$(FLOW)/floorplan_top.tcl,$(TOP)/2_floorplan.log)

place-top: $(TOP)/3_place.odb
$(TOP)/3_place.odb: $(STAMPS)/place-top.hash $(TOP)/2_floorplan.odb
	$(call run_layout,$(TOP_ENV) INPUT_DB=$(TOP)/2_floorplan.odb,$(FLOW)/place.tcl,$(TOP)/3_place.log)
	$(PYTHON) $(FLOW)/check_cells.py --withdrawn $(WITHDRAWN) --level top-place $(TOP)/3_place.def | tee $(TOP)/cells.txt

place: place-slice place-top

# Clock tree, routing, views and GDS, the slice first and the top on the slice's routed views
.PHONY: cts-slice route-slice views-slice gds-slice cts-top route-top gds-top gds picture-route picture-route-slice \
  picture-route-top
SLICE_FINAL_VIEWS := $(foreach corner,ss tt ff,$(SLICE)/final/dpe_slice_$(corner).lib)
SLICE_INSERTION := $(foreach corner,ss tt ff,$(SLICE)/final/dpe_slice_$(corner).insertion)
ROUTE_SLICE_ENV = $(SLICE_ENV) BLOCK_VIEWS=
ROUTE_TOP_ENV = $(TOP_ENV) BLOCK_LEFS=$(SLICE)/final/dpe_slice.lef BLOCK_VIEWS=$(SLICE)/final/dpe_slice
GDS_SCRIPT = $(PYTHON) $(FLOW)/gds.py --platform $(PLATFORM_DIR)
$(STAMPS)/cts-slice.hash: FORCE $(SLICE)/3_place.odb
	@$(PYTHON) $(FLOW)/stamp.py $@ $(SLICE)/3_place.odb $(SLICE)/scan_chains.txt $(FLOW)/corners.tcl $(FLOW)/cts.tcl \
	  $(FLOW)/scan_order.tcl $(HOOK_DIR)/cts.tcl "$(THREADS)"
$(STAMPS)/route-slice.hash: FORCE $(SLICE)/4_cts.odb
	@$(PYTHON) $(FLOW)/stamp.py $@ $(SLICE)/4_cts.odb $(FLOW)/corners.tcl $(FLOW)/route.tcl $(FLOW)/repair.tcl \
	  $(FLOW)/final.tcl $(HOOK_DIR)/route.tcl $(HOOK_DIR)/route_repair.tcl "$(THREADS)"
$(STAMPS)/cts-top.hash: FORCE $(TOP)/3_place.odb $(SLICE_FINAL_VIEWS) $(SLICE_INSERTION)
	@$(PYTHON) $(FLOW)/stamp.py $@ $(TOP)/3_place.odb $(TOP)/scan_chains.txt $(FLOW)/corners.tcl $(FLOW)/cts.tcl \
	  $(FLOW)/scan_order.tcl $(HOOK_DIR)/cts.tcl $(SLICE_FINAL_VIEWS) $(SLICE_INSERTION) "$(THREADS)"
$(STAMPS)/route-top.hash: FORCE $(TOP)/4_cts.odb
	@$(PYTHON) $(FLOW)/stamp.py $@ $(TOP)/4_cts.odb $(FLOW)/corners.tcl $(FLOW)/route.tcl $(FLOW)/repair.tcl \
	  $(FLOW)/final.tcl $(HOOK_DIR)/route.tcl $(HOOK_DIR)/route_repair.tcl "$(THREADS)"

# Write each corner's view in a session of its own, because a session with several takes the slow clock-to-output
views-slice: $(SLICE_FINAL_VIEWS)
$(SLICE)/final/dpe_slice.lef $(SLICE_FINAL_VIEWS) $(SLICE_INSERTION) &: $(SLICE)/6_final.odb $(FLOW)/views.tcl
	$(call run_layout,$(ROUTE_SLICE_ENV) CORNER=SS INPUT_DB=$(SLICE)/6_final.odb,$(FLOW)/views.tcl,$(SLICE)/views_ss.log)
	$(call run_layout,$(ROUTE_SLICE_ENV) CORNER=TT INPUT_DB=$(SLICE)/6_final.odb,$(FLOW)/views.tcl,$(SLICE)/views_tt.log)
	$(call run_layout,$(ROUTE_SLICE_ENV) CORNER=FF INPUT_DB=$(SLICE)/6_final.odb,$(FLOW)/views.tcl,$(SLICE)/views_ff.log)

gds-slice: $(SLICE)/6_final.gds
$(SLICE)/6_final.gds: $(SLICE)/6_final.def $(FLOW)/gds.py
	$(GDS_SCRIPT) --def $(SLICE)/6_final.def --top dpe_slice -o $@ > $(SLICE)/gds.log 2>&1 || (tail -5 $(SLICE)/gds.log; exit 1)

# Clock tree and routing of both levels, laid out from synthesis
# (Release 1.1 changed the slice by a functional ECO on release 1.0.1's routed slice and kept that release's top; its
# own commit still builds it that way.) The clock tree stage threads the chains again leaf by leaf and describes them
# anew, and the checks read those descriptions.
# Route, repair each mode in a session of its own (functional first, scan shift last), then fill
define route_sessions
	$(call run_layout,$(1) INPUT_DB=$(2)/4_cts.odb,$(FLOW)/route.tcl,$(2)/5_route.log)
	$(call run_layout,$(1) MODE=func INPUT_DB=$(2)/5_3_routed.odb,$(FLOW)/repair.tcl,$(2)/5_4_repair_func.log)
	$(call run_layout,$(1) MODE=shift INPUT_DB=$(2)/5_4_repair_func.odb,$(FLOW)/repair.tcl,$(2)/5_4_repair_shift.log)
	$(call run_layout,$(1) INPUT_DB=$(2)/5_4_repair_shift.odb,$(FLOW)/final.tcl,$(2)/6_final.log)
endef
SLICE_CHAINS := $(SLICE)/4_cts_scan_chains.txt
TOP_CHAINS := $(TOP)/4_cts_scan_chains.txt
FLOORPLAN_SLICE := $(SLICE)
cts-slice: $(SLICE)/4_cts.odb
$(SLICE)/4_cts.odb $(SLICE_CHAINS) &: $(STAMPS)/cts-slice.hash $(SLICE)/3_place.odb
	$(call run_layout,$(ROUTE_SLICE_ENV) INPUT_DB=$(SLICE)/3_place.odb,$(FLOW)/cts.tcl,$(SLICE)/4_cts.log)

route-slice: $(SLICE)/6_final.odb
$(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.spef &: $(STAMPS)/route-slice.hash $(SLICE)/4_cts.odb
	$(call route_sessions,$(ROUTE_SLICE_ENV),$(SLICE))
	$(PYTHON) $(FLOW)/check_cells.py --withdrawn $(WITHDRAWN) --level slice-final $(SLICE)/6_final.def | tee $(SLICE)/cells_final.txt

cts-top: $(TOP)/4_cts.odb
$(TOP)/4_cts.odb $(TOP_CHAINS) &: $(STAMPS)/cts-top.hash $(TOP)/3_place.odb $(SLICE_FINAL_VIEWS) $(SLICE_INSERTION)
	$(call run_layout,$(ROUTE_TOP_ENV) INPUT_DB=$(TOP)/3_place.odb,$(FLOW)/cts.tcl,$(TOP)/4_cts.log)

route-top: $(TOP)/6_final.odb
$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(STAMPS)/route-top.hash $(TOP)/4_cts.odb
	$(call route_sessions,$(ROUTE_TOP_ENV),$(TOP))
	$(PYTHON) $(FLOW)/check_cells.py --withdrawn $(WITHDRAWN) --level top-final $(TOP)/6_final.def | tee $(TOP)/cells_final.txt

gds-top: $(TOP)/6_final.gds
$(TOP)/6_final.gds: $(TOP)/6_final.def $(SLICE)/6_final.gds $(FLOW)/gds.py
	$(GDS_SCRIPT) --def $(TOP)/6_final.def --top dpe_top --lef $(SLICE)/final/dpe_slice.lef --gds $(SLICE)/6_final.gds \
	  -o $@ > $(TOP)/gds.log 2>&1 || (tail -5 $(TOP)/gds.log; exit 1)

gds: gds-slice views-slice gds-top

# Layout pictures of the routed levels, registers colored by unit
PICTURE_LEFS = $(foreach lef,$(wordlist 2,99,$(SYNTH_LEFS)) $(SLICE)/final/dpe_slice.lef,--lef $(lef))
picture-route: picture-route-slice picture-route-top
picture-route-slice: $(SLICE)/6_final.def
	$(PYTHON) $(FLOW)/picture_cells.py --level dpe_slice --def $< $(PICTURE_LEFS) --width 450 -o runs/dpe_slice_route.png
picture-route-top: $(TOP)/6_final.def
	$(PYTHON) $(FLOW)/picture_cells.py --level dpe_top --def $< $(PICTURE_LEFS) --width 900 -o runs/dpe_top_route.png

# Hold buffers of each level's final netlist, by the interface that they pad
.PHONY: hold-buffers
hold-buffers: $(SLICE)/6_final.v $(TOP)/6_final.v
	$(PYTHON) $(FLOW)/hold_buffers.py --level dpe_slice $(SLICE)/6_final.v
	$(PYTHON) $(FLOW)/hold_buffers.py --level dpe_top --slice-ports $(SLICE)/6_final.v $(TOP)/6_final.v

# Own checks
check: check-cells check-floorplan
check-cells: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	$(PYTHON) $(FLOW)/check_cells.py --withdrawn $(WITHDRAWN) --level slice $(SLICE)/3_place.def
	$(PYTHON) $(FLOW)/check_cells.py --withdrawn $(WITHDRAWN) --level top $(TOP)/3_place.def
# Cell and macro LEFs with a slice abstract from the given folder, as options of the floorplan check
floorplan_lefs = $(foreach lef,$(wordlist 2,99,$(SYNTH_LEFS)) $(1)/abstract/dpe_slice.lef,--lef $(lef))
FLOORPLAN_LEFS := $(call floorplan_lefs,$(SLICE))
check-floorplan: check-floorplan-slice $(TOP)/3_place.odb
	$(PYTHON) $(FLOW)/check_floorplan.py --level dpe_top --build $(TOP) --flow $(FLOW) $(FLOORPLAN_LEFS)

# Each own check must fail on its bad case
check-cases: $(WITHDRAWN) signoff-own-cases
	! $(PYTHON) $(FLOW)/check_cells.py --withdrawn $(WITHDRAWN) --level case tests/cases/cells_withdrawn.v
	! $(PYTHON) $(FLOW)/check_cells.py --withdrawn $(WITHDRAWN) --level case tests/cases/cells_slvt.v
	! $(PYTHON) $(FLOW)/unit_cells.py tests/cases/units_stray.v
	! $(PYTHON) $(FLOW)/hold_buffers.py --level case tests/cases/hold_unread.v

# Testbench and early sign-off
bench:
	signoff run signoff/dpe_slice.toml --only design,bench
	signoff run signoff/dpe_top.toml --only design,bench

signoff-early: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	signoff run signoff/dpe_slice.toml --early $(SLICE)/3_place.def
	signoff run signoff/dpe_top.toml --early $(TOP)/3_place.def

# Landing checks: both levels are placed, with the floorplan and scan chain check of each, the top's early sign-off on its netlist
ci: check-cases model-tests
	signoff run signoff/dpe_slice.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_slice
	signoff run signoff/dpe_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top
	$(MAKE) check-floorplan signoff-early-slice signoff-early-top-synth equiv-slice equiv-top

# Reference model
model-tests:
	$(PYTHON) -m pytest -q tests/model

check-floorplan-slice: $(SLICE)/3_place.odb
	$(PYTHON) $(FLOW)/check_floorplan.py --level dpe_slice --build $(SLICE) --flow $(FLOW) $(FLOORPLAN_LEFS)
signoff-early-slice: $(SLICE)/3_place.odb
	signoff run signoff/dpe_slice.toml --early $(SLICE)/3_place.def
signoff-early-top-synth: $(TOP)/synth/dpe_top.v
	signoff run signoff/dpe_top.toml --early $(TOP)/synth/dpe_top.v

# Equivalence of the placed slice with its RTL
equiv-slice: $(SLICE)/3_place.odb
	$(call run_equiv,dpe_slice,$(SLICE_RTL),$(SLICE)/3_place.v,$(SLICE)/equiv,,)

# Equivalence of the placed top, with the slices as boxes
equiv-top: $(TOP)/3_place.odb
	$(call run_equiv,dpe_top,$(TOP_RTL),$(TOP)/3_place.v,$(TOP)/equiv,dpe_slice,$(SLICE)/abstract/dpe_slice_ss.lib)

# Layout pictures of the placed levels
picture: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	$(PYTHON) $(FLOW)/picture_cells.py --level dpe_slice --def $(SLICE)/3_place.def \
	  $(foreach lef,$(wordlist 2,99,$(SYNTH_LEFS)),--lef $(lef)) --width 450 -o runs/dpe_slice_place.png
	$(PYTHON) $(FLOW)/picture_cells.py --level dpe_top --def $(TOP)/3_place.def \
	  $(foreach lef,$(wordlist 2,99,$(SYNTH_LEFS)) $(SLICE)/abstract/dpe_slice.lef,--lef $(lef)) --width 900 -o runs/dpe_top_place.png

clean:
	rm -rf $(SLICE) $(TOP) $(CELLS) $(STAMPS)

# Own sign-off checks, and the whole sign-off
include checks/checks.mk

# Hand-off views of both levels
include flow/handoff.mk

