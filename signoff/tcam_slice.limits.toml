# Haleakala-TCAM top level: limits from the specification

kind = "block"
kit  = "asap7"
cells = 22000                      # ceiling, twice the planned 11,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.2                  # the top's share of the 2% static drop per rail; each bank holds 0.8

[routing]
top_layer        = "M7"            # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[power.macro_mw]
fakeram_256x64 = 1.3               # action table read power: 1.2 mW at 1.2 GHz, as specified, times 1.3/1.2

# Clocks: core 1.3 GHz (release 3.0 grade), APB 100 MHz, scan shift 100 MHz
[[timing.clock]]
name  = ["clk"]
modes = ["func"]
period_ns      = 0.76923
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name  = ["apb_pclk"]
modes = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name  = ["*"]
modes = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

# Port budgets in the functional mode
[[timing.port]]
name  = ["key_*"]
modes = ["func"]
input_ns = [0.0, 0.333]            # parser adjacent

[[timing.port]]
name  = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.417]           # consumer across the pipe
load_ff   = 10

[[timing.port]]
name  = ["hv_in*"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name  = ["hv_out*"]
modes = ["func"]
output_ns = [0.0, 0.375]
load_ff   = 10

[[timing.port]]
name  = ["apb_*"]
modes = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name  = ["scan_*"]
modes = ["func"]
input_ns  = [0.0, 0.417]
output_ns = [0.0, 0.417]

# Port budgets in scan shift, against the 10 ns shift clock
[[timing.port]]
name  = ["*"]
modes = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port in every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4f_ASAP7_75t_R"
load_ff = 5

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_lookup_rate"                 # results per core cycle over a back-to-back burst
min = 1.0

[[goal]]
figure = "bench_max_latency_max_cycles"      # key to result, at most 15 cycles
max = 15

[[goal]]
figure = "latency_spread_cycles"             # key to result is fixed
value  = "bench_max_latency_max_cycles - bench_min_latency_min_cycles"
max = 0

[[goal]]
figure = "bench_min_hv_latency_min_cycles"   # header vector, exactly 2 cycles north to south
min = 2

[[goal]]
figure = "bench_max_hv_latency_max_cycles"
max = 2

# Outline fixed at RTL freeze: 639.950 x 285.120 um, about twice as wide as tall
[[goal]]
figure = "die_area_um2"
max = 182465

# Power at the workload with four banks, a tenth below release 3.0's 542.8 mW (release 3.1)
[[goal]]
figure = "power_mw"
max = 488.5
