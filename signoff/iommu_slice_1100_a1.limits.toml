kind = "block"
kit = "asap7"
cells = 46000                      # twice the estimate of 23,000

# stepping A1 of the 1,100 MHz speed grade of the slice, whose outline, pins and
# memories are those of the 1,000 MHz slice, laid out again from the A1 RTL, so
# its cells change and the limits are those of the grade's slice

[limits]
ir_drop_pct = 0.8                  # this level's share of the 3% a rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_128x64 = 3.3 }   # 3 mW at 1,000 MHz, scaled with the clock

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_translations_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 7

# the outline of the 1,000 MHz slice: 151.20 x 75.60 um
[[goal]]
figure = "die_area_um2"
max = 11431
