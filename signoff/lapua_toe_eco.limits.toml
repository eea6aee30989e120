# Lapua-TOE, base outline with the immediate ACK requests at a gap, made as an ECO: the specification's limits, as for the base.
# Targets at SS 0.63 V 100 C, hold at FF too (default ASAP7 corners SS, TT, FF).
kind = "block"
kit = "asap7"
cells = 94000                  # ceiling: twice the planned 47,000 cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals and clocks on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
corner = "SS"                  # the targets stand at SS
macro_mw = { "fakeram7_256x256" = 4.0, "fakeram_256x128" = 2.5 }

[timing]
max_delay_ns = 1.0             # clk <-> ring_clk crossings and rst_n: one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]              # scan shift, both clocks at 100 MHz
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "s_axis_*"              # west: the parser abuts
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "m_*"                   # east: the host queue sits across a channel
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "ring_*"                # north: daisy-chained register ring
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"                     # every port in scan shift: a fifth of the shift period
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"                     # the rest in func: clk, rst_n, scan ports
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Throughput and latency, from the bench's workload run (FIGURE lines).
[[goal]]
figure = "bench_cycles_per_segment"    # FIGURE cycles_per_segment: minimum-size segments back to back
max = 2.0

[[goal]]
figure = "bench_bits_per_cycle"        # FIGURE bits_per_cycle: input bits accepted per cycle, full-size segments
min = 256

[[goal]]
figure = "bench_latency_max"           # FIGURE latency_max: in-order beats, west input register to east output register
max = 11

[[goal]]
figure = "latency_spread"              # identical for every beat
value = "bench_latency_max - bench_latency_min"
max = 0

# Outline, frozen with the RTL: 294.84 x 147.42 um at the 40% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 43500
