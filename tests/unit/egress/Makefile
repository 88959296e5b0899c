# Egress unit test in Verilator

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/egress/unit
SOURCES := $(addprefix $(ROOT)/, \
  rtl/common/dpe_pkg.sv \
  rtl/common/sram_256x64.sv \
  rtl/common/dpe_clock_gate.sv \
  tb/models/ICGx2_ASAP7_75t_R.sv \
  tb/models/sram_model.sv \
  tb/models/fakeram_256x64.sv \
  rtl/slice/dpe_find_first.sv \
  rtl/slice/dpe_find_next.sv \
  rtl/slice/dpe_crc16.sv \
  rtl/slice/dpe_credit.sv \
  rtl/slice/dpe_scheduler.sv \
  rtl/slice/dpe_flow_table.sv \
  rtl/slice/dpe_header_insert.sv \
  rtl/slice/dpe_egress_regs.sv \
  rtl/slice/dpe_egress.sv \
  tests/unit/egress/egress_tb.sv)

.PHONY: test lint clean

test: $(BUILD)/Vegress_tb
	$(BUILD)/Vegress_tb $(PLUSARGS)

$(BUILD)/Vegress_tb: $(SOURCES)
	@mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module egress_tb -Mdir $(BUILD) -o Vegress_tb $(SOURCES)

lint:
	verilator --lint-only -Wall --top-module dpe_egress $(filter $(ROOT)/rtl/%,$(SOURCES)) $(ROOT)/tb/models/sram_model.sv $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/models/ICGx2_ASAP7_75t_R.sv

clean:
	rm -rf $(BUILD)
