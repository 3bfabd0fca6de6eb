# Salvia-PCL classifier slice: limits of the specification

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# Clocks

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# Ports, functional and MBIST

[[timing.port]]
name     = ["key_*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 0.400]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

[[timing.port]]
name      = ["res_*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["apb_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name    = ["*"]
modes   = ["func", "mbist"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Ports, scan shift and capture

[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# Throughput, latency and MBIST run time, from the testbench

[[goal]]
figure = "bench_lookups_per_us"
min    = 1000

[[goal]]
figure = "bench_latency_cycles"
max    = 11

[[goal]]
figure = "bench_mbist_cycles"
max    = 25000

# Outline, fixed at RTL freeze: 56% of the frozen synthesis's cells and
# macros over a 231.498 x 347.490 um core (1.5:1), with its core margin

[[goal]]
figure = "die_area_um2"
min    = 82900
max    = 83000
