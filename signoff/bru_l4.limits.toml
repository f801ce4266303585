# Plateau-BRU sign-off limits of the four-lane derivative bru_l4, from the
# block specification: the same targets as bru, with LANES = 4 (112 taps)

kind = "block"
kit = "ihp-sg13g2"
cells = 69200                      # ceiling: twice the 34,600-cell estimate at four lanes; planned about 60,300 placed

# Corners: setup at slow with OCV, hold there and at fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3                    # static drop on each rail
derate_percent = 5                 # OCV, early and late

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# Clock: 140 MHz functional, 25 MHz scan shift on the same pin
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# Ports: the down-converter is adjacent, the detector across the die
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

# The detector's tready crosses the die, as the output stream does
[[timing.port]]
name = "m_axis_tready_i"
modes = ["func", "shift"]
input_ns = [0.0, 3.6]

# Throughput: one sample in and one merged bin out every 28 cycles
[[goal]]
figure = "bench_cycles_per_sample"
max = 28

[[goal]]
figure = "bench_cycles_per_bin"
max = 28

# Calibration latency: last overlap-gate sample in to first merged bin out
[[goal]]
figure = "bench_max_calibration_latency_cycles"
max = 320

