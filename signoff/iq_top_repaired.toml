# Perch-IQ top: function checks with the counter slave repaired
# make signoff-repaired runs this file with -D design= naming a copy of the
# design file in which the repaired slave stands for the committed one.
include = "signoff/iq_top.toml"
