# Own sign-off checks

CHECKS_OUT ?= build/checks
CHECK_THREADS := 4
CELL_MODELS := $(CHECKS_OUT)/asap7_cells.v
MACRO_MODELS := tb/models/sram_model.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_256x34.sv
RTL_MODELS := tb/models/ICGx2_ASAP7_75t_R.sv $(MACRO_MODELS)
SLICE_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3

# Final views of each level, from the last stage of the flow
FINAL_STAGE ?= 6_final
SLICE_FINAL := $(SLICE)/$(FINAL_STAGE)
TOP_FINAL := $(TOP)/$(FINAL_STAGE)
FLAT_SIGNOFF ?= 1
FLAT_CLOCKS ?= propagated
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS) FLOW_DIR=$(CURDIR)/$(FLOW) CHECKS_DIR=$(CURDIR)/checks \
  BLOCK_LEFS= BLOCK_LIBS= LEVEL=dpe_top SDC=$(TOP_SDC) OUT=$(CHECKS_OUT)/flat \
  NETLISTS="$(SLICE_FINAL).v $(TOP_FINAL).v" BLOCK_INSTANCES="$(SLICE_INSTANCES)"
# Read parasitics once the final stage has them, a corner's own where extracted per corner
spef_of = $(firstword $(wildcard $(1)_$(2).spef $(1).spef))
flat_spef = BLOCK_SPEF=$(call spef_of,$(SLICE_FINAL),$(1)) TOP_SPEF=$(call spef_of,$(TOP_FINAL),$(1))

.PHONY: signoff signoff-own signoff-own-cases equiv-final scan-shift scan-shift-slice scan-shift-top reset-x reset-x-slice \
  reset-x-top flat-timing clock-arrival lockup-latches final-cells utilization

# Whole sign-off: the command at both levels, then the own checks, each run whatever the others gave
# Keep the sign-off command off the line that calls make, because make -n runs such a line.
SIGNOFF_FAILED := $(CHECKS_OUT)/signoff_failed.txt
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
signoff: all
	@mkdir -p $(CHECKS_OUT) && rm -f $(SIGNOFF_FAILED) $(CHECKS_OUT)/verdict_*.txt
	signoff run signoff/dpe_slice.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee $(CHECKS_OUT)/verdict_dpe_slice.txt \
	  || echo dpe_slice >> $(SIGNOFF_FAILED)
	signoff run signoff/dpe_top.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee $(CHECKS_OUT)/verdict_dpe_top.txt \
	  || echo dpe_top >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory signoff-own || echo own checks >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: FAIL: $$(paste -sd, $(SIGNOFF_FAILED))"; exit 1; fi
	@open=$$(grep -L '^SIGNOFF PASS' $(CHECKS_OUT)/verdict_*.txt | sed 's|.*/verdict_||; s|\.txt$$||' | paste -sd,); \
	if [ -n "$$open" ]; then echo "signoff: OPEN: $$open (signoff/pending)"; else echo "signoff: PASS"; fi

OWN_CHECKS := scan-shift reset-x flat-timing clock-arrival lockup-latches final-cells utilization equiv-final
signoff-own:
	@status=0; failed=; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff-own: $$check"; \
	  $(MAKE) --no-print-directory -k $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own: FAIL:$$failed"; else echo "signoff-own: PASS"; fi; \
	exit $$status

# Kit cell models in three flavors, outside the checkout
$(CELL_MODELS): checks/kit_models.py
	mkdir -p $(CHECKS_OUT)
	$(PYTHON) checks/kit_models.py --models $(PLATFORM_DIR)/verilog/stdcell -o $@

# Scan shift through every chain of each level's final netlist
scan-shift: scan-shift-slice scan-shift-top
scan-shift-slice: $(CELL_MODELS)
	$(PYTHON) checks/scan_shift.py bench --top dpe_slice --chains $(SLICE_CHAINS) --cells $(CELL_MODELS) \
	  $(foreach model,$(MACRO_MODELS),--macro-model $(model)) --output $(CHECKS_OUT)/scan_slice $(SLICE_FINAL).v
	$(call run_netlist_sim,$(CHECKS_OUT)/scan_slice/files.f,scan_tb,$(CHECKS_OUT)/scan_slice/sim.log)
	$(PYTHON) checks/scan_shift.py judge --level dpe_slice --chains $(SLICE_CHAINS) \
	  --shift $(CHECKS_OUT)/scan_slice/shift.txt
scan-shift-top: $(CELL_MODELS)
	$(PYTHON) checks/scan_shift.py bench --top dpe_top --chains $(TOP_CHAINS) --cells $(CELL_MODELS) \
	  $(foreach model,$(MACRO_MODELS),--macro-model $(model)) $(foreach slice,$(SLICE_INSTANCES),--slice $(slice)) \
	  --output $(CHECKS_OUT)/scan_top $(TOP_FINAL).v $(SLICE_FINAL).v
	$(call run_netlist_sim,$(CHECKS_OUT)/scan_top/files.f,scan_tb,$(CHECKS_OUT)/scan_top/sim.log)
	$(PYTHON) checks/scan_shift.py judge --level dpe_top --chains $(TOP_CHAINS) \
	  --slices $(words $(SLICE_INSTANCES)) --slice-chains $(SLICE_CHAINS) --shift $(CHECKS_OUT)/scan_top/shift.txt

# Four-state reset of each level's RTL
reset-x: reset-x-slice reset-x-top
reset-x-slice:
	$(PYTHON) checks/reset_x.py bench --top dpe_slice --source rtl/slice/dpe_slice.sv \
	  --output $(CHECKS_OUT)/reset_slice $(SLICE_RTL) $(RTL_MODELS)
	$(call run_rtl_sim,$(CHECKS_OUT)/reset_slice/files.f,reset_x_tb,$(CHECKS_OUT)/reset_slice/sim.log)
	$(PYTHON) checks/reset_x.py judge --level dpe_slice --output $(CHECKS_OUT)/reset_slice --log $(CHECKS_OUT)/reset_slice/sim.log
reset-x-top:
	$(PYTHON) checks/reset_x.py bench --top dpe_top --source rtl/top/dpe_top.sv \
	  --output $(CHECKS_OUT)/reset_top $(TOP_RTL) $(RTL_MODELS)
	$(call run_rtl_sim,$(CHECKS_OUT)/reset_top/files.f,reset_x_tb,$(CHECKS_OUT)/reset_top/sim.log)
	$(PYTHON) checks/reset_x.py judge --level dpe_top --output $(CHECKS_OUT)/reset_top --log $(CHECKS_OUT)/reset_top/sim.log

# Flat setup and hold at the slow and fast corners in both modes
flat-timing:
	@mkdir -p $(CHECKS_OUT)/flat
	@status=0; \
	for corner in SS FF; do \
	  for mode in func shift; do \
	    log=$(CHECKS_OUT)/flat/flat_$${corner}_$$mode.log; \
	    spef=$$([ $$corner = SS ] && echo "$(call flat_spef,ss)" || echo "$(call flat_spef,ff)"); \
	    settings="$$spef CORNER=$$corner MODE=$$mode SIGNOFF=$(FLAT_SIGNOFF) CLOCKS=$(FLAT_CLOCKS)"; \
	    $(call run_layout,$(FLAT_ENV) $$settings,checks/flat_timing.tcl,$$log) && grep -h "^flat" $$log || status=1; \
	  done; \
	done; \
	exit $$status

# Clock arrival at each level's registers through the built trees at every corner, the slice alone and then both levels flat
SLICE_ALONE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS) FLOW_DIR=$(CURDIR)/$(FLOW) CHECKS_DIR=$(CURDIR)/checks \
  BLOCK_LEFS= BLOCK_LIBS= LEVEL=dpe_slice SDC=$(SLICE_SDC) OUT=$(CHECKS_OUT)/flat NETLISTS=$(SLICE_FINAL).v BLOCK_INSTANCES=
clock-arrival:
	@mkdir -p $(CHECKS_OUT)/flat
	@status=0; \
	for corner in SS TT FF; do \
	  case $$corner in SS) spef="$(call flat_spef,ss)";; TT) spef="$(call flat_spef,tt)";; FF) spef="$(call flat_spef,ff)";; esac; \
	  settings="CORNER=$$corner MODE=func SIGNOFF=$(FLAT_SIGNOFF) CLOCKS=propagated"; \
	  log=$(CHECKS_OUT)/flat/clock_slice_$$corner.log; \
	  case $$corner in SS) slice_spef=$(call spef_of,$(SLICE_FINAL),ss);; TT) slice_spef=$(call spef_of,$(SLICE_FINAL),tt);; FF) slice_spef=$(call spef_of,$(SLICE_FINAL),ff);; esac; \
	  $(call run_layout,$(SLICE_ALONE_ENV) BLOCK_SPEF= TOP_SPEF=$$slice_spef $$settings,checks/clock_arrival.tcl,$$log) \
	    && grep -h "^clock_arrival\|^flat" $$log || status=1; \
	  log=$(CHECKS_OUT)/flat/clock_$$corner.log; \
	  $(call run_layout,$(FLAT_ENV) $$spef $$settings,checks/clock_arrival.tcl,$$log) && grep -h "^clock_arrival\|^flat" $$log \
	    || status=1; \
	done; \
	exit $$status

# Lockup latches at the top: scan inputs alone behind them in shift, and the paths into them in both modes
lockup-latches:
	@mkdir -p $(CHECKS_OUT)/flat
	@status=0; \
	for mode in shift func; do \
	  log=$(CHECKS_OUT)/flat/lockup_$$mode.log; \
	  $(call run_layout,$(FLAT_ENV) $(call flat_spef,ss) CORNER=SS MODE=$$mode SIGNOFF=$(FLAT_SIGNOFF) CLOCKS=propagated,checks/lockup_latches.tcl,$$log) \
	    && grep -h "^lockup_latches" $$log || status=1; \
	done; \
	exit $$status

# Clock arrival difference between each scan flop and the register that feeds it, at FF in shift: a measurement for
# the records, the slice alone and then both levels flat
.PHONY: scan-skew
scan-skew:
	@mkdir -p $(CHECKS_OUT)/skew_slice $(CHECKS_OUT)/skew_flat
	$(call run_layout,$(SLICE_ALONE_ENV) OUT=$(CHECKS_OUT)/skew_slice BLOCK_SPEF= TOP_SPEF=$(call spef_of,$(SLICE_FINAL),ff) \
	  CORNER=FF MODE=shift SIGNOFF=$(FLAT_SIGNOFF) CLOCKS=propagated,checks/scan_skew.tcl,$(CHECKS_OUT)/skew_slice/scan_skew.log)
	grep -h "^scan_skew" $(CHECKS_OUT)/skew_slice/scan_skew.log
	$(call run_layout,$(FLAT_ENV) OUT=$(CHECKS_OUT)/skew_flat $(call flat_spef,ff) CORNER=FF MODE=shift SIGNOFF=$(FLAT_SIGNOFF) \
	  CLOCKS=propagated,checks/scan_skew.tcl,$(CHECKS_OUT)/skew_flat/scan_skew.log)
	grep -h "^scan_skew" $(CHECKS_OUT)/skew_flat/scan_skew.log | grep -v "u_slice[123]"

# Withdrawn cells and SLVT share of each level's final netlist
final-cells:
	$(PYTHON) $(FLOW)/check_cells.py --withdrawn $(WITHDRAWN) --level slice-final $(SLICE_FINAL).def
	$(PYTHON) $(FLOW)/check_cells.py --withdrawn $(WITHDRAWN) --level top-final $(TOP_FINAL).def

# Equivalence of the slice's final netlist with its RTL, scan held off
equiv-final:
	$(call run_equiv,dpe_slice,$(SLICE_RTL),$(SLICE_FINAL).v,$(CHECKS_OUT)/equiv_slice,,)

# Slice utilization at the floorplan, with the rest of the floorplan check
utilization:
	$(PYTHON) $(FLOW)/check_floorplan.py --level dpe_slice --build $(FLOORPLAN_SLICE) --flow $(FLOW) \
	  $(call floorplan_lefs,$(FLOORPLAN_SLICE))

# Each own check fails on its bad case
CASES := $(CHECKS_OUT)/cases
CASE_FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS) FLOW_DIR=$(CURDIR)/$(FLOW) CHECKS_DIR=$(CURDIR)/checks \
  BLOCK_LEFS= BLOCK_LIBS= LEVEL=case_top SDC=tests/cases/flat_case.sdc OUT=$(CASES) NETLISTS=tests/cases/flat_case.v \
  BLOCK_INSTANCES="u_block0 u_block1" BLOCK_SPEF= TOP_SPEF= CORNER=SS MODE=func CLOCKS=propagated
signoff-own-cases: $(CELL_MODELS)
	mkdir -p $(CASES)
	$(PYTHON) checks/scan_shift.py bench --top scan_case --chains tests/cases/scan_short_chains.txt --cells $(CELL_MODELS) \
	  --output $(CASES)/scan tests/cases/scan_short.v
	$(call run_netlist_sim,$(CASES)/scan/files.f,scan_tb,$(CASES)/scan/sim.log)
	! $(PYTHON) checks/scan_shift.py judge --level case --chains tests/cases/scan_short_chains.txt \
	  --shift $(CASES)/scan/shift.txt > $(CASES)/scan.txt
	grep "chain 2 on clk: described 3 flops, inverted.*seen 2 flops true: FAIL" $(CASES)/scan.txt
	$(PYTHON) checks/reset_x.py bench --top reset_case --source tests/cases/reset_x_unreset.sv \
	  --output $(CASES)/reset tests/cases/reset_x_unreset.sv
	$(call run_rtl_sim,$(CASES)/reset/files.f,reset_x_tb,$(CASES)/reset/sim.log)
	! $(PYTHON) checks/reset_x.py judge --level case --output $(CASES)/reset --log $(CASES)/reset/sim.log > $(CASES)/reset.txt
	grep "frame_valid unknown in [1-9][0-9]* of .*: FAIL" $(CASES)/reset.txt
	! $(call run_layout,$(CASE_FLAT_ENV) SIGNOFF=0,checks/flat_timing.tcl,$(CASES)/flat.log)
	grep "flat_timing: case_top SS func: negative slack" $(CASES)/flat.log
	! $(call run_layout,$(CASE_FLAT_ENV) SIGNOFF=1,checks/flat_timing.tcl,$(CASES)/flat_signoff.log)
	grep "parasitics of both levels are needed in sign-off" $(CASES)/flat_signoff.log
	! $(call run_layout,$(CASE_FLAT_ENV) SIGNOFF=0,checks/clock_arrival.tcl,$(CASES)/clock.log)
	grep "u_block1: .*offset from the top +[0-9.]* ps (limit 30): FAIL" $(CASES)/clock.log
	! $(call run_layout,$(CASE_FLAT_ENV) SIGNOFF=0 LEVEL=lockup_case SDC=tests/cases/lockup_case.sdc \
	  NETLISTS=tests/cases/lockup_case.v BLOCK_INSTANCES= MODE=shift,checks/lockup_latches.tcl,$(CASES)/lockup.log)
	grep "scan_lockup_0 drives 1 other ends, such as capture/D" $(CASES)/lockup.log
	@echo "signoff-own-cases: every check failed on its bad case"
