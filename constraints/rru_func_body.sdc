# rru functional mode, the part that both speed grades share
#
# A grade's file (rru_func.sdc, rru_func_1200.sdc) sets the period and the budgets and then reads
# this file. Budgets are in ps from the mean clock arrival at the registers.

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Hold scan shift off, since this mode times the functional paths only.
set_case_analysis 0 [get_ports scan_en]
# Keep test mode low, so that the reset synchronizers drive the domain resets.
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their own delays carry twice the margin.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# side information
set_input_delay {*}$core_edge -max $side_input [get_ports {si_valid si_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {si_valid si_data[*]}]
set_output_delay {*}$core_edge -max $port_output [get_ports si_ready]
set_output_delay {*}$core_edge -min 0 [get_ports si_ready]

# current pixels
set_input_delay {*}$core_edge -max $pixel_input [get_ports {pix_tvalid pix_tdata[*] pix_tlast pix_tuser[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {pix_tvalid pix_tdata[*] pix_tlast pix_tuser[*]}]
set_output_delay {*}$core_edge -max $port_output [get_ports pix_tready]
set_output_delay {*}$core_edge -min 0 [get_ports pix_tready]

# reference windows
set_input_delay {*}$core_edge -max $reference_input [get_ports {ref_tvalid ref_tdata[*] ref_tlast ref_tuser[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {ref_tvalid ref_tdata[*] ref_tlast ref_tuser[*]}]
set_output_delay {*}$core_edge -max $port_output [get_ports ref_tready]
set_output_delay {*}$core_edge -min 0 [get_ports ref_tready]

# fetch requests
set_input_delay {*}$core_edge -max $port_input [get_ports req_ready]
set_input_delay {*}$core_edge -min 0 [get_ports req_ready]
set_output_delay {*}$core_edge -max $port_output [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {req_valid req_data[*]}]

# decisions
set_input_delay {*}$core_edge -max $port_input [get_ports dec_ready]
set_input_delay {*}$core_edge -min 0 [get_ports dec_ready]
set_output_delay {*}$core_edge -max $port_output [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {dec_valid dec_data[*]}]

# register ring
set_input_delay {*}$ring_edge -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_edge -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# test ports, chain 16 on the ring clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max $port_input [get_ports [list scan_en test_mode {*}$core_scan_in]]
set_input_delay {*}$core_edge -min 0 [get_ports [list scan_en test_mode {*}$core_scan_in]]
set_output_delay {*}$core_edge -max $port_output [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_edge -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_edge -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[16]}]

# resets
# The reset pins are asynchronous and reach only the reset synchronizers in this mode.
# Bound them to one core period, as the crossings below.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Hold does not apply to an asynchronous pin.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# crossings between core_clk and ring_clk
# The ring node's handshake crosses through two-flop synchronizers with its data held. Bound each
# crossing to one core period so that held data settle before the request is seen.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold across the crossing has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# register file
set regfile_cells [get_cells -quiet *u_regfile*]
if {[llength $regfile_cells] == 0} {
  error "rru_func.sdc: no instance matches *u_regfile*"
}
# Report the register file's paths as their own group, since its read path is the deepest in the lanes.
group_path -name regfile -from $regfile_cells
group_path -name regfile -through $regfile_cells
group_path -name regfile -to $regfile_cells
