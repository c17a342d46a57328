# Filler cells

source [file join [file dirname [info script]] setup.tcl]
set stage fill
set ::clock_tree_built 1
load_stage hold {slow fast}

# Fill every gap in the rows with plain fillers. Decap cells are left out,
# because placed among the routed wires they can break the M1 spacing.
filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose -report_file_name $flow_dir/$stage/placement_faults.rpt} message]} {
  fail "the placement is not legal: $message"
}
check_supply_pins

save_stage $stage
