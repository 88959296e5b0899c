# Top limits, from the specification
kind = "block"
kit = "asap7"
cells = 30000

# Static IR drop, 3% per rail shared between slice and top
[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM at 3 mW: its Liberty gives 2.55 mW at 900 MHz, this adds the rest
[power]
macro_mw = { fakeram_256x64 = 0.45 }

# Core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Register ring
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# MAC-cluster ingress and its ready
[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

# Modulator ports
[[timing.port]]
name = "mod*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Register ring, half its period
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port in scan shift, half its period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# One word per cycle at ingress
[[goal]]
figure = "bench_ingress_words_per_cycle"
min = 1.0

# Outline at RTL freeze: 637.6 x 218.2 um, about 3:1
[[goal]]
figure = "die_area_um2"
max = 139200
