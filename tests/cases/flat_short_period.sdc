# Functional mode with a core clock 176 ps short

set core_period 1000

source [file join [file dirname [info script]] .. .. constraints iq_top_func.sdc]
