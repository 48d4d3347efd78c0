# Fellhorn-IMD four-lane derivative, top level, sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 16600                           # twice the planned 8,300 of the top's own logic

[timing]
max_slew_ns = 0.090                     # data nets, slow corner
max_delay_ns = 0.909                    # longest bound on a crossing or an asynchronous input

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["bus_clk"]
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.0305]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Clocks, scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets, functional mode
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.409]

[[timing.port]]
name = ["frm_*"]
modes = ["func"]
input_ns = [0.0, 0.364]

[[timing.port]]
name = ["txb_in_*"]
modes = ["func"]
input_ns = [0.0, 0.509]

[[timing.port]]
name = ["txb_out_*"]
modes = ["func"]
output_ns = [0.0, 0.509]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 0.8                       # top's share of 2 %, at its own cells and the lane pins
clock_slew_ps = 50

[power]
macro_mw.fakeram_256x64 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput, from the workload run
[[goal]]
figure = "bench_band_msps"
min = 3.83

[[goal]]
figure = "bench_dropped_samples"
max = 0
