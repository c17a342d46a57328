# Final database, netlist and timing

source [file join [file dirname [info script]] setup.tcl]
set stage final
set ::clock_tree_built 1
load_stage $::env(FINAL_INPUT) {slow fast}

# Save before extraction, which drops the router's patches
save_stage $stage
# Leave fill and taps out of the netlist. They have no Liberty view, so
# they are named by their masters, not found as library cells.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [stage_file $stage v]

# Extract once and time both corners on it, since ASAP7 has one set of rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [stage_file $stage spef]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file $stage spef]
}
report_timing $stage timing {slow fast}
file delete $flow_dir/$stage/clock.txt
foreach corner {slow fast} {
  report_clock_latency -corner $corner >> $flow_dir/$stage/clock.txt
  report_clock_skew -corner $corner >> $flow_dir/$stage/clock.txt
}

# Check what the sign-off command checks again
set antennas [check_antennas -report_file $flow_dir/$stage/antenna.rpt]
puts "final: $antennas nets over the antenna ratios"
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/$stage/grid_$net.rpt
}
report_cells $stage
report_design_area
