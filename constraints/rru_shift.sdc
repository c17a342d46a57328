# rru scan shift mode, 1.0625 GHz grade (configuration rru)
#
# Shift runs at 10 ns in both grades. The crossings and the asynchronous reset pins keep the
# functional mode's bound of one core period, 941 ps.

set crossing_bound 941

source [file join [file dirname [info script]] rru_shift_body.sdc]
