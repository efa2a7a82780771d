# Klondike-DWP channel partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000                      # ceiling: twice the 27,000-cell estimate

[limits]
ir_drop_pct = 0.4                  # share of 3% at 1.25x workload power (2.4% at 1.0x); the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_pixels_per_cycle"  # lowest channel's output pixels per engine cycle, workload run
min = 0.6

[[goal]]
figure = "die_area_um2"            # outline at 53% utilization: 12,395 um2 of cells, taps and macros (run so-ch-3) over a core of 23,400 um2, plus the 1.08 um margin
max = 24100
