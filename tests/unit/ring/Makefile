# Register ring testbench

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/ring/unit
JOBS ?= 2

RTL := $(ROOT)/rtl/common/dpe_pkg.sv \
       $(ROOT)/rtl/common/dpe_sync.sv \
       $(ROOT)/rtl/common/dpe_reset_sync.sv \
       $(ROOT)/rtl/common/dpe_ring_node.sv \
       $(ROOT)/rtl/common/dpe_node_regs.sv \
       $(ROOT)/rtl/slice/dpe_slice_regs.sv \
       $(ROOT)/rtl/top/dpe_top_regs.sv

BENCH := ring_unit_stub.sv tb_ring.sv
RING := $(BUILD)/ring/Vtb_ring

ALL_RTL := $(ROOT)/rtl/common/dpe_pkg.sv \
           $(filter-out %/dpe_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/common/*.sv))) \
           $(sort $(wildcard $(ROOT)/rtl/slice/*.sv)) \
           $(sort $(wildcard $(ROOT)/rtl/top/*.sv))
MODELS := $(sort $(wildcard $(ROOT)/tb/models/*.sv))
TOP := $(BUILD)/top/Vtb_ring_top
BROKEN := $(BUILD)/broken/Vtb_ring

.PHONY: all lint run broken clean

all: lint run broken

# lint the node with every warning on
lint:
	@echo "lint: ring nodes"
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module dpe_slice_regs
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module dpe_top_regs

$(RING): $(RTL) $(BENCH)
	@echo "build: ring testbench"
	@mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) \
	  --top-module tb_ring --Mdir $(BUILD)/ring $(RTL) $(BENCH) > $(BUILD)/ring.build.log

$(TOP): $(ALL_RTL) $(MODELS) tb_ring_top.sv
	@echo "build: ring testbench of the whole top"
	@mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) \
	  --top-module tb_ring_top --Mdir $(BUILD)/top $(ALL_RTL) $(MODELS) tb_ring_top.sv > $(BUILD)/top.build.log 2>&1

run: $(RING) $(TOP)
	@echo "run: ring testbench"
	$(RING) | tee $(BUILD)/ring.log
	@grep -q "BENCH PASS" $(BUILD)/ring.log
	@echo "run: ring testbench of the whole top"
	$(TOP) | tee $(BUILD)/top.log
	@grep -q "BENCH PASS" $(BUILD)/top.log

# A node that starts an access on a high request instead of a rising one
# must fail the ring reset test.
$(BROKEN): $(RTL) $(BENCH)
	@echo "build: ring testbench with a level-started clk side"
	@mkdir -p $(BUILD)/broken_rtl
	sed 's/request_sync && !request_last && ready/request_sync \&\& ready/' \
	  $(ROOT)/rtl/common/dpe_node_regs.sv > $(BUILD)/broken_rtl/dpe_node_regs.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) \
	  --top-module tb_ring --Mdir $(BUILD)/broken \
	  $(filter-out %/dpe_node_regs.sv,$(RTL)) $(BUILD)/broken_rtl/dpe_node_regs.sv $(BENCH) \
	  > $(BUILD)/broken.build.log

broken: $(BROKEN)
	@echo "broken: the run must fail"
	$(BROKEN) > $(BUILD)/broken.log
	@grep -m 3 ERROR $(BUILD)/broken.log
	@grep -q "BENCH FAIL" $(BUILD)/broken.log

clean:
	rm -rf $(BUILD)
