kind = "block"
kit = "asap7"
cells = 46000                      # twice the estimate of 23,000

# stepping A1 of the slice after its engineering change, laid out again from
# the A1 RTL in the released slice's outline and pins, so its cells change and
# the limits are those of the changed slice

[limits]
ir_drop_pct = 0.8                  # this level's share of the 3% a rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_128x64 = 3.0 }

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0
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

# outline at RTL freeze: 151.20 x 75.60 um, sized for 54% routed utilization
[[goal]]
figure = "die_area_um2"
max = 11431
