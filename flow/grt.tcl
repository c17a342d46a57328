# Global routing

source [file join [file dirname [info script]] setup.tcl]
set stage grt
set ::clock_tree_built 1
load_stage cts {slow fast}

# Route signals up to M7, since M8 and M9 carry the supply grid alone
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/$stage/congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_timing $stage before_repair {slow fast}

# Repair on the routes' parasitics and route the changed nets again. Setup is
# repaired only where it fails, since the repair otherwise resizes thousands
# of cells for slack in hand, and that moved the input paths' hold.
global_route -start_incremental
repair_design
if {[worst_slack -max] < 0} {
  repair_timing -setup
}
pad_port_inputs $::env(PORT_HOLD_PORTS) $::env(HOLD_MARGIN) $::env(PORT_HOLD_GUARD) $::env(PORT_HOLD_ROUNDS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/$stage/congestion_repaired.rpt
if {[catch {check_placement -verbose -report_file_name $flow_dir/$stage/placement_faults.rpt} message]} {
  fail "the placement is not legal: $message"
}

# Count the congested gcell edges. The report gives the capacity after
# the layer adjustments, rounded down, so an edge is over its tracks only
# where the usage passes the most tracks that round to that capacity
# (taken at the smallest adjustment). Detailed routing starts only from
# none over.
set reserve 1.0
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set reserve [expr {min($reserve, 1.0 - $adjustment)}]
}
set congested 0
set overflow 0
if {[file exists $flow_dir/$stage/congestion_repaired.rpt]} {
  set report [open $flow_dir/$stage/congestion_repaired.rpt]
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $report]] {
    incr congested
    if {$usage > ceil(($capacity + 1) / $reserve) - 1} {
      incr overflow
    }
  }
  close $report
}
puts "grt: $congested gcell edges into the adjustments' reserve, $overflow over their tracks"

# Report and save
estimate_parasitics -global_routing
check_supply_pins
check_constraints
report_timing $stage timing {slow fast}
report_cells $stage
if {$overflow} {
  write_db $flow_dir/$stage/rru_grt_congested.odb
  fail "$overflow gcell edges over their tracks, listed in $flow_dir/$stage/congestion_repaired.rpt"
}
save_stage $stage
