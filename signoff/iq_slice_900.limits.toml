# Perch-IQ slice, 900 MHz grade: the specification's limits
# Same function, outline, drop budget and cell ceiling as the 850 MHz grade;
# the functional clock is 1.111 ns (900 MHz)
kind = "block"
kit = "asap7"

# Planned size: twice the 26,000-cell estimate, as a ceiling
cells = 52000

[limits]
# 0.75% of the 3% drop budget at 1.25 times the virus power, judged at the virus power
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=virus"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Slice outline, fixed at RTL freeze: a 2:1 rectangle at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 6300
max = 6400
