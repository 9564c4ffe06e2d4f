# Sheffield-XTR limits, from the requirements
kind = "block"
kit = "asap7"

# about 48,000 cells planned; set at twice that, since synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# assumed macro powers for the static drop
[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_256x32 = 0.6 }

[timing]
# one core_clk period bounds every crossing and asynchronous input
max_delay_ns = 1.176

# functional clocks, 850 MHz, 400 MHz and 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on every domain
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# emulator channel pins, step and stall: 65% of the core_clk period outside
[[timing.port]]
name = "emu_*"
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# host ingress and egress
[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# every port in scan shift: half the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# sustained workload: lowest channel's bank accesses per core cycle, percent
[[goal]]
figure = "bench_channel_access_pct"
min = 95

# sustained workload: host beats per host cycle, percent, each way
[[goal]]
figure = "bench_ingress_beat_pct"
min = 95

[[goal]]
figure = "bench_egress_beat_pct"
min = 95

# uncontended channel-to-bank read latency, core cycles, every pair
[[goal]]
figure = "bench_bank_latency_max"
max = 6

[[goal]]
figure = "bank_latency_spread"
value = "bench_bank_latency_max - bench_bank_latency_min"
max = 0

# outline at RTL freeze: 47% starting utilization of the rows left by macros and halos, widened to
# 1.3:1, gives a 279.72 x 214.92 um core in a 2.16 um margin, a 284.04 x 219.24 um die
[[goal]]
figure = "die_area_um2"
max = 62300

# rectangle about 1.3:1, long edge north
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.25
max = 1.35
