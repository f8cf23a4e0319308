# Mangosteen-TRK: the specification's limits for the block trk

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the estimate of about 32,000

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the peak workload's power

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"     # TopMetal2 carries power only

[timing]
max_delay_ns = 8.0                 # crossings and asynchronous inputs, one sample period

# Clocks: functional and BIST
[[timing.clock]]
name = ["sample_clk"]
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.30]

# Clocks: scan shift
[[timing.clock]]
name = ["sample_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk", "tck"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# Ports: functional and BIST
[[timing.port]]
name = ["mode_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["sum_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["bus_in*", "bus_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["h*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["irq"]
modes = ["func", "bist"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "bist"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Ports: scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drive and load, every port and mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Throughput of the sustained workload, one complex sample per cycle
[[goal]]
figure = "bench_throughput_msps"
min = 125.0

# Outline at RTL freeze: 52% starting utilization, near 2:1
[[goal]]
figure = "die_area_um2"
max = 3090000
