# Queue manager unit test in Verilator

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/queue/unit
RTL := $(addprefix $(ROOT)/, \
  rtl/common/dpe_pkg.sv \
  rtl/common/sram_256x64.sv \
  rtl/common/sram_256x32.sv \
  rtl/common/sram_256x34.sv \
  rtl/slice/dpe_find_first.sv \
  rtl/slice/dpe_queue_fifo.sv \
  rtl/slice/dpe_queue_alloc.sv \
  rtl/slice/dpe_queue_write.sv \
  rtl/slice/dpe_queue_banks.sv \
  rtl/slice/dpe_queue_lists.sv \
  rtl/slice/dpe_queue_read.sv \
  rtl/slice/dpe_queue_regs.sv \
  rtl/slice/dpe_queue.sv)
MODELS := $(addprefix $(ROOT)/tb/models/, \
  sram_model.sv \
  fakeram_256x64.sv \
  fakeram7_256x32.sv \
  fakeram7_256x34.sv)

.PHONY: test sweep lint mutants clean

test: $(BUILD)/Vqueue_tb
	$(BUILD)/Vqueue_tb $(PLUSARGS)

# enqueue against dequeue of one flow, every slot and offset
sweep: $(BUILD)/Vqueue_tb
	$(BUILD)/Vqueue_tb +test=enq_deq_sweep

$(BUILD)/Vqueue_tb: $(RTL) $(MODELS) queue_tb.sv
	@mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module queue_tb -Mdir $(BUILD) -o Vqueue_tb $(RTL) $(MODELS) $(abspath queue_tb.sv)

lint:
	verilator --lint-only -Wall --top-module dpe_queue $(abspath lint.vlt) $(RTL) $(MODELS)

clean:
	rm -rf $(BUILD)

# Each mutant breaks one rule of the specification in a copy of the RTL, and
# the test must fail on it. PLUSARGS limits the run to one test.
MUTANT_DIR := $(BUILD)/mutants
MUTANTS := same_flow_merge writer_first successor_stale ready_waits_for_cell enqueue_ignores_dequeue

mutants:
	@mkdir -p $(MUTANT_DIR)
	@set -e; for name in $(MUTANTS); do \
	  echo "mutant $$name"; \
	  mkdir -p $(MUTANT_DIR)/$$name; \
	  cp $(RTL) $(MUTANT_DIR)/$$name/; \
	  sh mutate.sh $$name $(MUTANT_DIR)/$$name; \
	  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module queue_tb \
	    -Mdir $(MUTANT_DIR)/$$name/obj -o Vqueue_tb \
	    $(addprefix $(MUTANT_DIR)/$$name/, $(notdir $(RTL))) $(MODELS) $(abspath queue_tb.sv) > $(MUTANT_DIR)/$$name/build.log 2>&1; \
	  if $(MUTANT_DIR)/$$name/obj/Vqueue_tb $(PLUSARGS) > $(MUTANT_DIR)/$$name/run.log 2>&1; then \
	    echo "mutant $$name survived"; exit 1; \
	  else \
	    grep -m 3 "ERROR" $(MUTANT_DIR)/$$name/run.log || true; \
	    echo "mutant $$name caught"; \
	  fi; \
	done
