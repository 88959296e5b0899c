# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_THREADS := 4

# Files of one level: $(1) level
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.lef .v _lvs.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc)))
HANDOFF_SLICE_VIEWS := $(call handoff_views,dpe_slice)
HANDOFF_TOP_VIEWS := $(call handoff_views,dpe_top)

HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) FLOW_DIR=$(CURDIR)/$(FLOW) WORK=$(HANDOFF_LOGS)
HANDOFF_SLICE_ENV = $(HANDOFF_ENV) LEVEL=dpe_slice SDC=$(SLICE_SDC) OUT=$(HANDOFF)/dpe_slice INPUT_DB=$(SLICE)/6_final.odb \
  BLOCK_LEFS= BLOCK_LIBS=
HANDOFF_TOP_ENV = $(HANDOFF_ENV) LEVEL=dpe_top SDC=$(TOP_SDC) OUT=$(HANDOFF)/dpe_top INPUT_DB=$(TOP)/6_final.odb \
  BLOCK_LEFS=$(SLICE)/final/dpe_slice.lef

.PHONY: handoff handoff-slice handoff-top

handoff: $(HANDOFF)/manifest.csv

# Write each corner's views in a session of its own, because a session with several gives the fast model the slow clock-to-output
handoff-slice: $(HANDOFF_LOGS)/dpe_slice_check.pass
$(HANDOFF_SLICE_VIEWS) &: $(SLICE)/6_final.odb $(SLICE_SDC) $(FLOW)/platform.tcl $(FLOW)/handoff.tcl
	mkdir -p $(HANDOFF_LOGS)
	{ git rev-parse HEAD && git status --porcelain; } > $(HANDOFF_LOGS)/dpe_slice.commit
	$(call run_layout,$(HANDOFF_SLICE_ENV) CORNER=SS,$(FLOW)/handoff.tcl,$(HANDOFF_LOGS)/dpe_slice_ss.log)
	$(call run_layout,$(HANDOFF_SLICE_ENV) CORNER=TT,$(FLOW)/handoff.tcl,$(HANDOFF_LOGS)/dpe_slice_tt.log)
	$(call run_layout,$(HANDOFF_SLICE_ENV) CORNER=FF,$(FLOW)/handoff.tcl,$(HANDOFF_LOGS)/dpe_slice_ff.log)

# Take the slices by their final views at each corner
handoff-top: $(HANDOFF_LOGS)/dpe_top_check.pass
$(HANDOFF_TOP_VIEWS) &: $(TOP)/6_final.odb $(SLICE)/final/dpe_slice.lef $(SLICE_FINAL_VIEWS) $(TOP_SDC) $(FLOW)/platform.tcl \
  $(FLOW)/handoff.tcl
	mkdir -p $(HANDOFF_LOGS)
	{ git rev-parse HEAD && git status --porcelain; } > $(HANDOFF_LOGS)/dpe_top.commit
	$(call run_layout,$(HANDOFF_TOP_ENV) CORNER=SS BLOCK_LIBS=$(SLICE)/final/dpe_slice_ss.lib,$(FLOW)/handoff.tcl,$(HANDOFF_LOGS)/dpe_top_ss.log)
	$(call run_layout,$(HANDOFF_TOP_ENV) CORNER=TT BLOCK_LIBS=$(SLICE)/final/dpe_slice_tt.lib,$(FLOW)/handoff.tcl,$(HANDOFF_LOGS)/dpe_top_tt.log)
	$(call run_layout,$(HANDOFF_TOP_ENV) CORNER=FF BLOCK_LIBS=$(SLICE)/final/dpe_slice_ff.lib,$(FLOW)/handoff.tcl,$(HANDOFF_LOGS)/dpe_top_ff.log)

# Read every view back, the top's netlist against the slice's hand-off views
$(HANDOFF_LOGS)/dpe_slice_check.pass: $(HANDOFF_SLICE_VIEWS) $(FLOW)/handoff_check.tcl
	$(call run_layout,$(HANDOFF_ENV) LEVEL=dpe_slice VIEWS=$(HANDOFF)/dpe_slice BLOCK_LEFS= BLOCK_VIEWS=,\
	  $(FLOW)/handoff_check.tcl,$(HANDOFF_LOGS)/dpe_slice_check.log)
	grep -h "^handoff_check:" $(HANDOFF_LOGS)/dpe_slice_check.log
	touch $@
$(HANDOFF_LOGS)/dpe_top_check.pass: $(HANDOFF_TOP_VIEWS) $(HANDOFF_SLICE_VIEWS) $(FLOW)/handoff_check.tcl
	$(call run_layout,$(HANDOFF_ENV) LEVEL=dpe_top VIEWS=$(HANDOFF)/dpe_top BLOCK_LEFS=$(HANDOFF)/dpe_slice/dpe_slice.lef \
	  BLOCK_VIEWS=$(HANDOFF)/dpe_slice/dpe_slice,$(FLOW)/handoff_check.tcl,$(HANDOFF_LOGS)/dpe_top_check.log)
	grep -h "^handoff_check:" $(HANDOFF_LOGS)/dpe_top_check.log
	touch $@

# List what was handed off
$(HANDOFF)/manifest.csv: $(HANDOFF_LOGS)/dpe_slice_check.pass $(HANDOFF_LOGS)/dpe_top_check.pass $(FLOW)/handoff_manifest.py
	$(PYTHON) $(FLOW)/handoff_manifest.py --handoff $(HANDOFF) --rules $(PLATFORM_DIR)/rcx_patterns.rules \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --levels dpe_slice dpe_top -o $@
