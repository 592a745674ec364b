# Perch-IQ top, 900 MHz grade
include = ["signoff/iq_top_900.limits.toml", "signoff/iq_top_common.toml"]
design = "$design"

# A variant sets the layout's files and the slice's run by -D
[vars]
design = "designs/iq_top_900.json"
slice_views = "build/iq_slice_900/views"
slice_run = "build/signoff/iq_slice_900"
slice_gds = "build/iq_slice_900/flow/results/asap7/iq_slice/base/6_final.gds"
top_synth = "build/iq_top_900/synth/iq_top.v"
top_def = "build/iq_top_900/iq_top_final.def"
top_gds = "build/iq_top_900/results/asap7/iq_top/base/6_final.gds"

[files]
synth = "$top_synth"
def = "$top_def"
gds = "$top_gds"

[[mode]]
name = "func"
sdc = ["constraints/iq_top_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iq_top_900_shift.sdc"]

# The core-side ports carry no data in shift mode; the constraints give them
# their functional budgets there too, so that nothing is unconstrained.
[[timing.port]]
name = "rn*"
modes = ["shift"]
input_ns = [0.02, 0.501]
output_ns = [0.0, 0.557]

[[timing.port]]
name = "ld*"
modes = ["shift"]
input_ns = [0.02, 0.605]

[[timing.port]]
name = "iss*"
modes = ["shift"]
output_ns = [0.0, 0.557]

# Slices, hardened at their own level
[[macro]]
name = "iq_slice"
lef = "$slice_views/iq_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/iq_slice_slow.lib", typical = "$slice_views/iq_slice_typical.lib", fast = "$slice_views/iq_slice_fast.lib" }
report = "$slice_run/report.json"

# Targets of the 900 MHz grade that the sign-off run can judge
# The block's virus power at TT, 1.10 times release 1.2's 58.1 mW at 850 MHz
[[goal]]
figure = "power_mw"
max = 63.9

# Placed cells of the top, as release 1.1's target
[[goal]]
figure = "placed_cells"
max = 53500
