# Klondike-DWP top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                      # ceiling: twice the top's own 15,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # share of 3% at 1.25x workload power (2.4% at 1.0x); each partition has 0.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk", "hclk", "tck"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "capture", "bist"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["tck"]
modes = ["func", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.600]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["axi_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["tap_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_pixels_per_cycle"  # lowest channel's output pixels per engine cycle, workload run
min = 0.6

[[goal]]
figure = "bench_bist_cycles"       # March C- on all 80 macros, start to done
max = 10000

[[goal]]
figure = "die_area_um2"            # 2:1 outline of two rows of four partitions at 53%, channels of at most 12 um, and a spine of up to about 54 um
max = 257200
