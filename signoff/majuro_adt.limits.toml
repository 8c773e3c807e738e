# Majuro-ADT sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned size ceiling: twice the estimate of about 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power straps on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# crossings between clk and ring_clk are bounded by one core period
[timing]
max_delay_ns = 0.891

# core clock, 28 times the 40.079 MHz crossing clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.027]

# ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# object sorter
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.4]

# decision logic, farther away
[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.445]

# parameter ring, 40% of the ring period
[[timing.port]]
name = ["ring_in", "ring_shift", "ring_update", "ring_out"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every other port and mode: 40% of its clock, and the common driver and load
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# one score every crossing: 28 core cycles per scored event at full load
[[goal]]
figure = "bench_cycles_per_score"
max = 28.0

# fixed latency from the first beat to the algorithm bits
[[goal]]
figure = "bench_latency_cycles"
max = 84

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# outline fixed at RTL freeze: a core of 54% starting utilization for the
# synthesized cells and SRAMs, about 2:1, and the supply ring's margin
[[goal]]
figure = "die_area_um2"
max = 28200
