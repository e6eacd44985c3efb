# Outbound MMIO IDE bridge, one copy per CXL x16 root port
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the estimate of about 50,000 placed cells

[limits]
ir_drop_pct = 2.4              # 3% per rail at 1.25 times the peak-workload power

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power.macro_mw]               # no characterized SRAM power: the specification's figures at full rate
fakeregfile_64x64 = 1.2
fakeram7_128x64 = 1.6
fakeram7_64x256 = 3.5

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.941              # 1.0625 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "jtag_tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0               # TCK at 50 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = "west_*"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "east_*"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "jtag_*"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_latency_cycles"     # closing store to first ciphertext beat, no contention
max = 40

[[goal]]
figure = "lane_cycles_per_line"     # one line per 70 / lanes cycles, tag-mask block counted
value = "bench_line_cycles * bench_lanes"
max = 70

[[goal]]
figure = "bench_lanes"              # the sizing parameter's range
min = 1
max = 3

[[goal]]
figure = "die_area_um2"             # the 2:1 outline at 53% starting utilization: 230.04 x 115.02 um at RTL freeze
min = 26400
max = 26460
