# Perch-IQ top scan shift mode of the 900 MHz grade

set core_period 10000
set fabric_period 10000
set scan_delay 5000

# Hold scan_en high, since every chain shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] iq_top_900.sdc]
