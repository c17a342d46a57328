# rru scan shift mode, the part that both speed grades share
#
# A grade's file (rru_shift.sdc, rru_shift_1200.sdc) sets the crossing bound and then reads this file.

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Hold scan enable high, so that every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode high, which hands each domain reset to its pin.
set_case_analysis 1 [get_ports test_mode]

# clock gates
# Hold every gate's enable high, which is how scan enable leaves each gate while shifting. The timer
# takes a gate whose enable synthesis tied low as closed even with SE high, which once left a
# register file row unclocked and 179 chain inputs after it unconstrained.
set clock_gates [get_cells -filter "ref_name =~ ICGx*" *]
set_case_analysis 1 [get_pins -of_objects $clock_gates -filter "direction == input && name == ENA"]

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

# ports of each domain at a fifth of the period
set core_inputs [get_ports {si_valid si_data[*] pix_tvalid pix_tdata[*] pix_tlast pix_tuser[*]
  ref_tvalid ref_tdata[*] ref_tlast ref_tuser[*] req_ready dec_ready scan_en test_mode}]
set core_outputs [get_ports {si_ready pix_tready ref_tready req_valid req_data[*] dec_valid dec_data[*]}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[16]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[16]}]

set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$ring_edge -max 2000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 2000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# resets
# The reset pins stay asynchronous in test mode. Bound them to one core period, as in the functional mode.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Hold does not apply to an asynchronous pin.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# crossings between core_clk and ring_clk
# Paths between the clocks stay in the netlist while shifting. Bound them as in the functional mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold across the crossing has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
