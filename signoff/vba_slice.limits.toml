# Hendaye-VBA slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 116000                      # twice the planned 58,000 cells of one slice

[timing]
max_delay_ns = 0.7407               # no bound on an asynchronous path longer than one functional period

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

[limits]
ir_drop_pct = 1.0                   # the slice's share of the 3% static drop; the top has 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]                    # assumed, since the models carry no power
fakeram_256x128 = 5.0
fakeram_256x64 = 3.0

[[goal]]                            # outline fixed at RTL freeze: 235.56 x 167.50 um
figure = "die_area_um2"
min = 39400
max = 39500
