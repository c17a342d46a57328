# Antenna repair

source [file join [file dirname [info script]] setup.tcl]
set stage antenna
set ::clock_tree_built 1
load_stage grt {slow fast}

# Check the global routes against the technology LEF's antenna rules. The
# ASAP7 LEF has none, so the kit needs no diode cell (ANTENNA_CELL is empty).
set violations [check_antennas -report_file $flow_dir/$stage/antenna.rpt]
puts "antenna: $violations nets over the antenna ratios"
if {$violations} {
  if {$::env(ANTENNA_CELL) eq ""} {
    fail "antenna violations, and no ANTENNA_CELL to repair them with"
  }
  global_route -start_incremental
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin 30
  detailed_placement
  global_route -end_incremental
  set violations [check_antennas -report_file $flow_dir/$stage/antenna_repaired.rpt]
  puts "antenna: $violations nets over the antenna ratios after repair"
}

save_stage $stage
