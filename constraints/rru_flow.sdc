# rru layout constraints

source [file join [file dirname [info script]] rru_func.sdc]

# Free scan enable and test mode, so that repair also sees the shift and capture paths.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
