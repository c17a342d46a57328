# rru functional mode, 1.0625 GHz grade (configuration rru)
#
# The specification's limits for this grade (section Timing budget): core clock 941 ps, every crossing bounded by one core
# period, and input and output budgets from the mean clock arrival at the registers (ps).

# core clock period, 1.0625 GHz
set core_period 941
# crossings and the asynchronous reset pins: one core period
set crossing_bound 941
# reference stream: 330 ps, 35% of the period
set reference_input 330
# side information: 420 ps
set side_input 420
# current pixels: 470 ps
set pixel_input 470
# every other core-clock input (req_ready, dec_ready, scan_en, test_mode, scan_in)
set port_input 420
# every core-clock output (ready signals, requests, decisions, scan_out)
set port_output 420

source [file join [file dirname [info script]] rru_func_body.sdc]
