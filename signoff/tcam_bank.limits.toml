# Haleakala-TCAM rule bank partition: limits from the specification

kind = "block"
kit  = "asap7"
cells = 44000                      # ceiling, twice the planned 22,000 cells of one bank

[limits]
ir_drop_pct = 0.8                  # the bank's share of the 2% static drop per rail; the top holds 1.2

[routing]
top_layer        = "M5"            # partitions use M1 to M5
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 2.17             # address-position table read power: 2.0 mW at 1.2 GHz, as specified, times 1.3/1.2
fakeram_32x46   = 0.542            # bit-position table read power: 0.5 mW at 1.2 GHz, as specified, times 1.3/1.2

# Clocks: core 1.3 GHz (release 3.0 grade), scan shift 100 MHz
[[timing.clock]]
name  = ["clk"]
modes = ["func"]
period_ns      = 0.76923
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name  = ["*"]
modes = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

# Outline fixed at RTL freeze: 300.024 x 127.440 um at 52% start utilization
[[goal]]
figure = "die_area_um2"
max = 38236

# Power at the workload, a tenth below release 3.0's 128.0 mW (release 3.1)
[[goal]]
figure = "power_mw"
max = 115.2
