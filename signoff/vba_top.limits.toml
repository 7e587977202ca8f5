# Hendaye-VBA top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 70000                       # twice the planned 35,000 cells of top logic

[timing]
max_delay_ns = 0.7407               # the asynchronous reset is bounded to one functional period

[[timing.clock]]                    # functional: 1.35 GHz at SS 0.63 V 100 C, 5% OCV
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]                    # scan shift: 100 MHz
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]                     # records: integration engine, across a channel
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]                     # intake: depth DMA, adjacent
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]                     # scan ports in functional mode
name = "*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]                     # every port in scan shift
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "m_axis_*"
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% static drop; the slice has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]                    # assumed, since the models carry no power
fakeram_256x128 = 5.0
fakeram_256x64 = 3.0

[[goal]]                            # sustained throughput: 1.5L pixels per cycle at two blocks per band
figure = "pixels_per_lane_kcycle"
value = "bench_pixels_per_kcycle / bench_lanes_per_slice"
min = 1500

[[goal]]                            # the throughput workload walks at least two blocks per band
figure = "bench_blocks_per_kband"
min = 2000

[[goal]]                            # outline fixed at RTL freeze: 511.87 x 391.50 um, 1.31:1
figure = "die_area_um2"
min = 200200
max = 200600
