# Perch-IQ top functional mode of the 900 MHz grade

# Hold scan_en low, since it is 0 in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] iq_top_900.sdc]
