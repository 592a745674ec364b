Power and drop at the typical and the fast corner
=================================================

The sign-off runs take the virus power and the static drop at the typical
corner, and divide each drop by that corner's supply. The fast corner has the
highest supply of the three corners that the design is timed at, so
``make signoff-power-fast`` runs power and drop again at FF as a variant of
each level's configuration (signoff/iq_slice_power_fast.toml and
signoff/iq_top_power_fast.toml), each into a folder of its own. The top's
variant counts each slice at the power of the slice's own FF run, through
``power.macro_mw``, because that run checks only power and drop and names no
GDS, and the top does not take its power unaided. The sign-off command marks
the top's FF power and drop as estimates for that reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - TT, 0.7 V, 25 C
     - FF, 0.77 V, 0 C
   * - Slice power, virus
     -
     - 5.57 mW
     - 7.30 mW
   * - Slice drop, VDD and VSS
     - 0.6%
     - 0.131%, 0.137%
     - 0.144%, 0.149%
   * - Top power with eight slices, virus
     -
     - 58.09 mW
     - 76.10 mW
   * - Top's own power
     -
     - 13.54 mW
     - 17.70 mW
   * - Top drop, VDD and VSS
     - 1.8%
     - 0.886%, 1.030%
     - 0.962%, 1.114%
   * - Worst sum at a slice instance
     - 2.4%
     - 0.982%, ``u_slice4`` on VDD
     - 1.065%, ``u_slice4`` on VDD
   * - Worst sum at 1.25 times the virus power
     - 3.0%
     - 1.227%
     - 1.332%

Power rises by 31% from TT to FF, but at the higher supply the current rises
by 19%, and the drop in volts with it (6.20 to 7.41 mV at the top's worst
VDD point). Divided by the higher supply, each percentage rises by about 8%.
Every figure stays within its limit at both corners. The top's own drop rose
from release 1.0's 0.854% and 0.768% at TT, since the spine's M5 straps
stand every 10.8 um in place of 5.4 um (design review, row 32); the worst
point is now a buffer in the middle of the spine, not a slice.

The figures come from ``make signoff SIGNOFF_FLAGS=--release`` of commit
b04726e (release 1.2) on the layouts of runs slice 11 and top 33: the
sign-off runs for TT, and ``signoff-power-fast`` for FF, whose drop sum ran
at 0.77 V. Release 1.1's release run (commit 0b131d1, top 29) gave 58.01
and 75.99 mW with the slices, 13.46 and 17.58 mW of the top's own, a top
drop of 0.904% and 1.021% at TT and 0.978% and 1.108% at FF, and worst sums
of 0.981% and 1.065%. Release 1.0's figures (top 11) were 60.36 and
78.89 mW with the slices, 15.81 and 20.48 mW of the top's own. The slow corner
was not run (Perch-IQ specification, Power).
