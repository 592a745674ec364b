# Perch-IQ slice, 900 MHz grade: virus power and drop at the fast corner
include = "signoff/iq_slice_900.toml"
name = "iq_slice_900_power_fast"

[power]
corner = "FF"
