# Perch-IQ top, 850 MHz grade
include = ["signoff/iq_top.limits.toml", "signoff/iq_top_common.toml"]
design = "$design"

# A variant sets the layout's files and the slice's run by -D
[vars]
design = "design.json"
slice_views = "build/iq_slice/views"
slice_run = "build/signoff/iq_slice"
slice_gds = "build/iq_slice/flow/results/asap7/iq_slice/base/6_final.gds"
top_synth = "build/iq_top/synth/iq_top.v"
top_def = "build/iq_top/iq_top_final.def"
top_gds = "build/iq_top/results/asap7/iq_top/base/6_final.gds"

[files]
synth = "$top_synth"
def = "$top_def"
gds = "$top_gds"

[[mode]]
name = "func"
sdc = ["constraints/iq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iq_top_shift.sdc"]

# The core-side ports carry no data in shift mode; the constraints give them
# their functional budgets there too, so that nothing is unconstrained.
[[timing.port]]
name = "rn*"
modes = ["shift"]
input_ns = [0.02, 0.53]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "ld*"
modes = ["shift"]
input_ns = [0.02, 0.64]

[[timing.port]]
name = "iss*"
modes = ["shift"]
output_ns = [0.0, 0.59]

# Slices, hardened at their own level
[[macro]]
name = "iq_slice"
lef = "$slice_views/iq_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/iq_slice_slow.lib", typical = "$slice_views/iq_slice_typical.lib", fast = "$slice_views/iq_slice_fast.lib" }
report = "$slice_run/report.json"
