# Perch-IQ top: the counter slave's repair as an ECO on the routed top
# make signoff-eco runs this file with -D naming the repaired design file,
# the ECO's netlists and layout, and the slice's run on the repaired design.
include = "signoff/iq_top.toml"

[frozen]
start = "build/iq_top/iq_top_final.def"
keep = ["ports", "placement", "clock_tree", "pins", "outline"]
reason = "the repair adds three cells beside the slave's state register and moves four loads; every other cell, the clock tree and the pins stay as routed"
