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

BENCH := ring_unit_stub.sv ring_reset_probe.sv tb_ring.sv
RING := $(BUILD)/ring/Vtb_ring

ALL_RTL := $(ROOT)/rtl/common/dpe_pkg.sv \
           $(filter-out %/dpe_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/common/*.sv))) \
           $(sort $(wildcard $(ROOT)/rtl/slice/*.sv)) \
           $(sort $(wildcard $(ROOT)/rtl/top/*.sv))
MODELS := $(sort $(wildcard $(ROOT)/tb/models/*.sv))
TOP := $(BUILD)/top/Vtb_ring_top
BROKEN := $(BUILD)/broken/Vtb_ring
BROKEN_LAST := $(BUILD)/broken_last/Vtb_ring
BROKEN_CHECK := $(BUILD)/broken_check/Vtb_ring
BROKEN_GUARD := $(BUILD)/broken_guard/Vtb_ring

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
	  --top-module tb_ring --Mdir $(BUILD)/ring $(RTL) $(BENCH) > $(BUILD)/ring.build.log 2>&1

# Compile the whole top with -O2, which runs it about half again as fast.
$(TOP): $(ALL_RTL) $(MODELS) ring_reset_probe.sv tb_ring_top.sv
	@echo "build: ring testbench of the whole top"
	@mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) -CFLAGS -O2 --threads 2 \
	  --top-module tb_ring_top --Mdir $(BUILD)/top $(ALL_RTL) $(MODELS) ring_reset_probe.sv tb_ring_top.sv > $(BUILD)/top.build.log 2>&1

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
	  > $(BUILD)/broken.build.log 2>&1

# A clk side whose previous request is cleared by the clk reset must fail
# the clk reset sweep of a level without a sweep.
$(BROKEN_LAST): $(RTL) $(BENCH)
	@echo "build: ring testbench with the previous request cleared by the clk reset"
	@mkdir -p $(BUILD)/broken_last_rtl
	sed "s/^    request_last <= request_sync;/    request_last <= reset ? 1'b0 : request_sync;/" \
	  $(ROOT)/rtl/common/dpe_node_regs.sv > $(BUILD)/broken_last_rtl/dpe_node_regs.sv
	@grep -q "reset ? 1'b0 : request_sync" $(BUILD)/broken_last_rtl/dpe_node_regs.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) \
	  --top-module tb_ring --Mdir $(BUILD)/broken_last \
	  $(filter-out %/dpe_node_regs.sv,$(RTL)) $(BUILD)/broken_last_rtl/dpe_node_regs.sv $(BENCH) \
	  > $(BUILD)/broken_last.build.log 2>&1

# A clk side that carries out every copy, without checking that the request
# was still high at it, must fail the ring resets at a slow clk.
$(BROKEN_CHECK): $(RTL) $(BENCH)
	@echo "build: ring testbench with a clk side that never checks its copy"
	@mkdir -p $(BUILD)/broken_check_rtl
	sed -e 's/assign commit = confirm && request_sync;/assign commit = confirm;/' \
	  -e "s/end else if (confirm \&\& !request_sync) begin/end else if (1'b0) begin/" \
	  $(ROOT)/rtl/common/dpe_node_regs.sv > $(BUILD)/broken_check_rtl/dpe_node_regs.sv
	@grep -q "assign commit = confirm;" $(BUILD)/broken_check_rtl/dpe_node_regs.sv
	@grep -q "else if (1'b0) begin" $(BUILD)/broken_check_rtl/dpe_node_regs.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) \
	  --top-module tb_ring --Mdir $(BUILD)/broken_check \
	  $(filter-out %/dpe_node_regs.sv,$(RTL)) $(BUILD)/broken_check_rtl/dpe_node_regs.sv $(BENCH) \
	  > $(BUILD)/broken_check.build.log 2>&1

# A ring side that raises a request while the clk side is still active must
# fail there too, because a cut request carried out late answers the next.
$(BROKEN_GUARD): $(RTL) $(BENCH)
	@echo "build: ring testbench with a ring side that ignores active"
	@mkdir -p $(BUILD)/broken_guard_rtl
	sed 's/!active_sync && !acknowledge_sync/!acknowledge_sync/' \
	  $(ROOT)/rtl/common/dpe_ring_node.sv > $(BUILD)/broken_guard_rtl/dpe_ring_node.sv
	@! grep -q "active_sync && " $(BUILD)/broken_guard_rtl/dpe_ring_node.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) \
	  --top-module tb_ring --Mdir $(BUILD)/broken_guard \
	  $(filter-out %/dpe_ring_node.sv,$(RTL)) $(BUILD)/broken_guard_rtl/dpe_ring_node.sv $(BENCH) \
	  > $(BUILD)/broken_guard.build.log 2>&1

broken: $(BROKEN) $(BROKEN_LAST) $(BROKEN_CHECK) $(BROKEN_GUARD) $(RING)
	@echo "broken: a level-started clk side, the run must fail"
	$(BROKEN) > $(BUILD)/broken.log
	@grep -m 3 ERROR $(BUILD)/broken.log
	@grep -q "BENCH FAIL" $(BUILD)/broken.log
	@echo "broken: previous request cleared by the clk reset, the run must fail"
	$(BROKEN_LAST) > $(BUILD)/broken_last.log
	@grep -m 3 ERROR $(BUILD)/broken_last.log
	@grep -q "BENCH FAIL" $(BUILD)/broken_last.log
	@echo "broken: an 8-cycle sweep, shorter than the ring side takes to see ready fall, the run must fail"
	$(RING) +early_sweep=8 > $(BUILD)/short_sweep.log
	@grep -m 3 ERROR $(BUILD)/short_sweep.log
	@grep -q "BENCH FAIL" $(BUILD)/short_sweep.log
	@echo "broken: a clk side that never checks its copy, the run must fail"
	$(BROKEN_CHECK) > $(BUILD)/broken_check.log
	@grep -m 3 ERROR $(BUILD)/broken_check.log
	@grep -q "BENCH FAIL" $(BUILD)/broken_check.log
	@echo "broken: a ring side that ignores active, the run must fail"
	$(BROKEN_GUARD) > $(BUILD)/broken_guard.log
	@grep -m 3 ERROR $(BUILD)/broken_guard.log
	@grep -q "BENCH FAIL" $(BUILD)/broken_guard.log

clean:
	rm -rf $(BUILD)
