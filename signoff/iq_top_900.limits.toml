# Perch-IQ top, 900 MHz grade: the specification's limits
# Same function, outline and drop budget as the 850 MHz grade; the functional
# clock is 1.111 ns (900 MHz), and the core-side port budgets keep the 850 MHz
# grade's share of the period (x 1.111/1.176). The fabric clock is unchanged.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the 16,000-cell estimate, as a ceiling
cells = 32000

[limits]
# 2.25% of the 3% drop budget at 1.25 times the virus power, judged at the virus power
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"

[timing]
max_delay_ns = 1.111

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Rename lanes
[[timing.port]]
name = "rn*"
modes = ["func"]
input_ns = [0.020, 0.501]
output_ns = [0.0, 0.557]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Load-pipe reports
[[timing.port]]
name = "ld*"
modes = ["func"]
input_ns = [0.020, 0.605]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Issue ports
[[timing.port]]
name = "iss*"
modes = ["func"]
output_ns = [0.0, 0.557]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# AHB-Lite on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.040, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.200, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Drivers and loads of every other port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Sustained issue rate of the workload run
[[goal]]
figure = "bench_issues_per_cycle"
min = 7.95

# Kill to the first cycle with no dependent grant, worst over all runs
[[goal]]
figure = "bench_max_kill_cycles"
max = 3

# Top outline, fixed at RTL freeze: two rows of four slices, 5 um channels and the spine
[[goal]]
figure = "die_area_um2"
max = 84000
