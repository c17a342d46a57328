# rru layout constraints

source [file join [file dirname [info script]] rru_func.sdc]

# Free scan enable and test mode, so that repair also sees the shift and capture paths. Scan enable
# must stay free here, because OpenSTA passes no rising edge through a clock gate whose SE is held
# high and the gated registers would go untimed.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
