# rru layout constraints

source [file join [file dirname [info script]] rru_func.sdc]

# Free scan enable and test mode, so that repair also sees the shift and capture paths. Scan enable
# must stay free here, because OpenSTA passes no rising edge through a clock gate whose SE is held
# high and the gated registers would go untimed.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Time scan enable from the start of the cycle. It is held in both sign-off modes (low in func, high
# in shift), and with the 420 ps of the func constraints its tree to the ring_clk flops and to every
# clock gate's test enable drew repair buffers for a path that no mode has.
set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
