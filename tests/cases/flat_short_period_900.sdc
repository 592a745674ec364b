# Functional mode of the 900 MHz grade with a core clock 111 ps short

set core_period 1000

source [file join [file dirname [info script]] .. .. constraints iq_top_900_func.sdc]
