# Detailed placement

source [file join [file dirname [info script]] setup.tcl]
set stage place
load_stage stitch

detailed_placement
optimize_mirroring

# Record the paths as placed, for the RTL's owners
estimate_parasitics -placement
report_timing $stage before_repair

# Repair setup on the legal placement, then legalize the changes
repair_timing -setup
detailed_placement
if {[catch {check_placement -verbose -report_file_name $flow_dir/$stage/placement_faults.rpt} message]} {
  fail "the placement is not legal: $message"
}

# Report and save the placed design
estimate_parasitics -placement
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_constraints
report_timing $stage timing
set slvt_share [report_cells $stage]
save_stage $stage
write_verilog [stage_file $stage v]

if {$slvt_share > $::env(SLVT_SHARE_MAX)} {
  fail [format "SLVT cells make %.1f%% of the design, over %.0f%%" \
    [expr {100 * $slvt_share}] [expr {100 * $::env(SLVT_SHARE_MAX)}]]
}
