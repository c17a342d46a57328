# rru scan shift mode, 1.2 GHz grade (configuration rru_1200)
#
# Shift runs at 10 ns in both grades. The crossings and the asynchronous reset pins keep the
# functional mode's bound of one core period, 833 ps.

set crossing_bound 833

source [file join [file dirname [info script]] rru_shift_body.sdc]
