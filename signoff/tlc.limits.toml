# Transmit leakage canceller, sign-off limits from the specification
kind = "block"
kit = "asap7"

# Ceiling on synthesized logic cells, twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power for the IR-drop analysis
[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_32x46 = 2.0
fakeregfile_64x64 = 2.0

# Functional clocks, setup uncertainty 3% of the period
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Wi-Fi reference, 500 MHz
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.9]

# Bluetooth receive samples and configuration words, 250 MHz
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 2.0]

# Divider sync from the top, on clk_core
[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.4]

# Cleaned samples to the demodulator, 250 MHz
[[timing.port]]
name = "clean_*"
modes = ["func"]
output_ns = [0.0, 1.6]

# Clock inputs
[[timing.port]]
name = ["clk_core", "scan_clk"]
driver = "BUFx4_ASAP7_75t_L"

# Every other port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Throughput and latency of the sustained workload
[[goal]]
figure = "bench_cycles_per_sample"
max = 64

[[goal]]
figure = "bench_latency_div4_cycles"
max = 4

# Outline at RTL freeze: 54% utilization of a 2:1 core, with its margin
[[goal]]
figure = "die_area_um2"
max = 37400
