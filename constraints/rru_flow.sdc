# rru layout constraints: the one layout of both grades closes at the 1.2 GHz grade's constraints

source [file join [file dirname [info script]] rru_func_1200.sdc]

# Free scan enable and test mode, so that repair also sees the shift and capture paths. Scan enable
# must stay free here, because OpenSTA passes no rising edge through a clock gate whose SE is held
# high and the gated registers would go untimed.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Time scan enable and test mode from the start of the cycle. Both are held in the sign-off modes
# (low in func, high in shift). With the func input budget, scan enable's tree to the ring_clk flops
# and to every clock gate's test enable drew repair buffers, and test mode's path through the ring
# reset select to the ring node missed the 833 ps crossing bound, for paths that no mode has.
set_input_delay {*}$core_edge -max 0 [get_ports {scan_en test_mode}]
