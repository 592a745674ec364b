# Perch-IQ top timing constraints of the 900 MHz grade
#
# The layout flow of the grade reads this file; the mode files of the grade
# source it. The core-side port budgets keep the 850 MHz grade's share of the
# period (times 1.111/1.176): lane inputs 501 ps, credit outputs 557 ps,
# load-pipe reports 605 ps and issue outputs 557 ps. The fabric clock and the
# scan budgets are the 850 MHz grade's.
set grade_period 1111
set core_budgets {501 557 605 557}

source [file join [file dirname [info script]] iq_top.sdc]
