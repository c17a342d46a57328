# rru functional mode, 1.2 GHz grade (configuration rru_1200)
#
# The specification's limits for this grade (section Timing budget): core clock 833 ps, every crossing bounded by one core
# period, and each port budget at the share of the period that it has in the 1.0625 GHz grade, since
# the neighbours are closed at the same clock (ps from the mean clock arrival at the registers).

# core clock period, 1.2 GHz
set core_period 833
# crossings and the asynchronous reset pins: one core period
set crossing_bound 833
# reference stream: 35% of the period (330 ps of 941)
set reference_input 292
# side information: 420 of 941 scaled to 372
set side_input 372
# current pixels: 470 of 941 scaled to 416
set pixel_input 416
# every other core-clock input (req_ready, dec_ready, scan_en, test_mode, scan_in): 420 of 941 scaled
set port_input 372
# every core-clock output (ready signals, requests, decisions, scan_out): 420 of 941 scaled
set port_output 372

source [file join [file dirname [info script]] rru_func_body.sdc]
