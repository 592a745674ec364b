# Slice scan shift mode of the 900 MHz grade

set slice_period 10000

# Hold scan_en high, since every chain shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] iq_slice_900.sdc]
