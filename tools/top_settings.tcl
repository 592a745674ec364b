# Router settings of the top

# Leave out the repairs against crosstalk. No limit of the specification asks
# for them, and at global route they buffered 11,000 nets into and over the
# slices (RSZ-9972), which the router then had to fit into the spine.
set_signoff_parts -noise_cures 0
