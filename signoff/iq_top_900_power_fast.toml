# Perch-IQ top, 900 MHz grade: virus power and drop at the fast corner
# make signoff-power-fast runs this file through one that it writes, which
# adds each slice's power from the slice's own FF run as power.macro_mw. That
# run checks power and drop only and names no GDS, so the top does not take
# its power on its own.
include = "signoff/iq_top_900.toml"
name = "iq_top_900_power_fast"

[power]
corner = "FF"
