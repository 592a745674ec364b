# Perch-IQ slice: virus power and drop at the fast corner
include = "signoff/iq_slice.toml"
name = "iq_slice_power_fast"

[power]
corner = "FF"
