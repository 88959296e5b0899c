# Front end unit test in Verilator

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/front/unit
TESTS := back_to_back lengths ring_phase cells wrap reset
SOURCES := $(addprefix $(ROOT)/, \
  rtl/common/dpe_pkg.sv \
  rtl/common/sram_256x64.sv \
  tb/models/sram_model.sv \
  tb/models/fakeram_256x64.sv \
  tb/models/ICGx2_ASAP7_75t_R.sv \
  rtl/common/dpe_clock_gate.sv \
  rtl/slice/dpe_receive.sv \
  rtl/slice/dpe_shaper.sv \
  rtl/slice/dpe_admit.sv \
  rtl/slice/dpe_front_regs.sv \
  rtl/slice/dpe_front.sv \
  tests/unit/front/front_tb.sv)

.PHONY: test lint clean

test: $(BUILD)/Vfront_tb
	@passed=0; failed=0; \
	for name in $(TESTS); do \
	  if $(BUILD)/Vfront_tb +test=$$name $(PLUSARGS) | tee $(BUILD)/$$name.log | grep -v "^- " ; \
	     grep -q "$$name PASS" $(BUILD)/$$name.log; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(BUILD)/Vfront_tb: $(SOURCES)
	@mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module front_tb -Mdir $(BUILD) -o Vfront_tb $(SOURCES)

lint:
	verilator --lint-only -Wall --top-module dpe_front lint.vlt $(filter $(ROOT)/rtl/%,$(SOURCES)) $(ROOT)/tb/models/sram_model.sv $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/models/ICGx2_ASAP7_75t_R.sv

clean:
	rm -rf $(BUILD)
