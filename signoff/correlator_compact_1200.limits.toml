# correlator_compact_1200: limits from the specification, for the compact
# part of the block at the 1.2 GHz grade. The same layout is also held to
# correlator_compact.limits.toml, at the 1.0 GHz grade. Clocks, modes, port
# budgets, memories, layers and throughput are those of the 1.2 GHz grade in
# correlator_1200.limits.toml; only the outline is smaller.

kind = "block"
kit = "asap7"
# about 50,000 placed cells planned; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
# crossings between clk and ring_clk, and the asynchronous resets; the
# qualified data are taken two synchronizer stages later, at least 1.67 ns
max_delay_ns = 1.0

# core clock, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# any other clock is held to the core clock
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# samples from the decimator, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# results to the positioning engine, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# register ring, north edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# other ports (scan enable, scan data): half the core period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the 1.0 GHz figures times 1.2
[power]
macro_mw.fakeram_256x64 = 4.8
macro_mw.fakeram7_256x32 = 2.4
macro_mw.fakeregfile_64x64 = 3.6
macro_mw.fakeregfile_128x64 = 3.6

# throughput, from the workload run of the testbench: the cycle figures of the
# 1.0 GHz grade
[[goal]]
figure = "bench_pass_cycles"
max = 32

[[goal]]
figure = "bench_pass_latency_cycles"
max = 90

[[goal]]
figure = "bench_lags_per_pass"
min = 12
max = 16

[[goal]]
figure = "handover_cycles_at_16_lags"
value = "bench_handover_cycles * bench_lags_per_pass / 16.0"
max = 10000

# compact outline: about 80% of the 1.0 GHz grade's die, about 60% starting
# utilization at 1.3:1
[[goal]]
figure = "die_area_um2"
max = 22400
