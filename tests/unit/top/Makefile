# Unit testbenches of the top level

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/top/unit
JOBS ?= 2

RTL := $(ROOT)/rtl/common/dpe_pkg.sv \
       $(ROOT)/rtl/common/sram_256x64.sv \
       $(ROOT)/rtl/common/dpe_clock_gate.sv \
       $(ROOT)/rtl/top/dpe_event_counter.sv \
       $(ROOT)/rtl/top/dpe_ingress.sv \
       $(ROOT)/rtl/top/dpe_parser.sv \
       $(ROOT)/rtl/top/dpe_classifier.sv \
       $(ROOT)/rtl/top/dpe_frame_fifo.sv \
       $(ROOT)/rtl/top/dpe_dispatch.sv \
       $(ROOT)/rtl/top/dpe_dispatch_stage.sv \
       $(ROOT)/rtl/top/dpe_frame_path.sv

MODELS := $(ROOT)/tb/models/sram_model.sv \
          $(ROOT)/tb/models/ICGx2_ASAP7_75t_R.sv \
          $(ROOT)/tb/models/fakeram_256x64.sv

FRAME_PATH := $(BUILD)/frame_path/Vtb_frame_path

ALL_RTL := $(ROOT)/rtl/common/dpe_pkg.sv \
           $(filter-out %/dpe_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/common/*.sv))) \
           $(sort $(wildcard $(ROOT)/rtl/slice/*.sv)) \
           $(sort $(wildcard $(ROOT)/rtl/top/*.sv))
ALL_MODELS := $(sort $(wildcard $(ROOT)/tb/models/*.sv))
SMOKE := $(BUILD)/smoke/Vtb_top_smoke

.PHONY: all lint run broken clean

all: lint run broken

# lint the units with every warning on
lint:
	@echo "lint: frame path units"
	verilator --lint-only -Wall lint.vlt $(RTL) $(MODELS) --top-module dpe_frame_path

$(SMOKE): tb_top_smoke.sv $(ALL_RTL) $(ALL_MODELS)
	@echo "build: top wiring testbench"
	@mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) \
	  --top-module tb_top_smoke --Mdir $(BUILD)/smoke $(ALL_RTL) $(ALL_MODELS) tb_top_smoke.sv \
	  > $(BUILD)/smoke.build.log

$(FRAME_PATH): tb_frame_path.sv $(RTL) $(MODELS)
	@echo "build: frame path testbench"
	@mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) \
	  --top-module tb_frame_path --Mdir $(BUILD)/frame_path $(RTL) $(MODELS) tb_frame_path.sv \
	  > $(BUILD)/frame_path.build.log

# mixed traffic, clean traffic for rate, each way of acting on ready, a reset in mid-traffic
run: $(FRAME_PATH) $(SMOKE)
	$(SMOKE)
	$(FRAME_PATH) +seed=1
	$(FRAME_PATH) +seed=2 +frames=300 +faults=0 +gaps=0 +stalls=0
	$(FRAME_PATH) +seed=3 +late=0 +stalls=30
	$(FRAME_PATH) +seed=4 +late=2 +stalls=40 +faults=40
	$(FRAME_PATH) +seed=5 +frames=150 +faults=60 +gaps=0 +stalls=0
	$(FRAME_PATH) +seed=6 +frames=200 +reset_after=60

# a wrong flow in the reference must fail the run
broken: $(FRAME_PATH) $(SMOKE)
	@echo "broken: reference with a wrong flow, the run must fail"
	! $(FRAME_PATH) +seed=1 +frames=40 +corrupt > $(BUILD)/broken.log
	@grep -m 3 FAIL $(BUILD)/broken.log
	@echo "broken: wrong read-back value, the run must fail"
	! $(SMOKE) +corrupt > $(BUILD)/broken_smoke.log
	@grep -m 3 FAIL $(BUILD)/broken_smoke.log

clean:
	rm -rf $(BUILD)
