# Detailed routing

source [file join [file dirname [info script]] setup.tcl]
set stage drt
set ::clock_tree_built 1
load_stage antenna {slow fast}

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $flow_dir/$stage/drc.rpt -bottom_routing_layer $bottom \
  -top_routing_layer $top -or_seed $::env(ROUTE_SEED) -verbose 1

# Count what the router left
set markers 0
if {[file exists $flow_dir/$stage/drc.rpt]} {
  set report [open $flow_dir/$stage/drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "drt: $markers routing violations"

# Keep a failed route under another name, so that make does not take it as done
check_antennas -report_file $flow_dir/$stage/antenna.rpt
if {$markers} {
  write_db $flow_dir/$stage/rru_drt_failed.odb
  fail "$markers routing violations, listed in $flow_dir/$stage/drc.rpt"
}
save_stage $stage
