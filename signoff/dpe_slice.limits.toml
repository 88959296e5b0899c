# Slice limits, from the specification
kind = "block"
kit = "asap7"
cells = 48000

# Static IR drop, 3% per rail shared between slice and top
[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each SRAM at 3 mW: its Liberty gives 2.55 mW at 900 MHz, this adds the rest
[power]
macro_mw = { fakeram_256x64 = 0.45, fakeram7_256x32 = 0.45, fakeram7_256x34 = 0.45 }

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

# Conform-or-drop decision
[[goal]]
figure = "bench_max_decision_latency_cycles"
max = 8

# One descriptor every four cycles, one flow back to back
[[goal]]
figure = "bench_max_descriptor_interval_cycles"
max = 4.0

# One word per cycle at egress
[[goal]]
figure = "bench_min_egress_words_per_cycle"
min = 1.0

# Outline at RTL freeze: 153.0 x 148.2 um, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 22700
