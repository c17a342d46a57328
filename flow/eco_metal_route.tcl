# Routing of the reconnected nets, every cell fixed

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_metal_edits.tcl]
set stage $::env(ECO_METAL_STAGE)
read_libraries {slow fast}
read_db $::env(ECO_METAL_INPUT)
set block [ord::get_db_block]
file mkdir $flow_dir/$stage
set before [base_layers]

# Reconnect inside the incremental global route, so that it sees the changed
# nets. Fill stays, since it is a base layer.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
set touched [apply_eco_edits $::env(ECO_METAL_EDITS)]

# Take the wires off every touched net
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco-metal: [llength $touched] nets touched, $destroyed of them had wires"
global_route -end_incremental

# Route them, and keep a failed route under another name
if {[llength $touched]} {
  lassign [split $::env(SIGNAL_LAYERS) -] bottom top
  detailed_route -output_drc $flow_dir/$stage/drc.rpt -bottom_routing_layer $bottom \
    -top_routing_layer $top -or_seed $::env(ROUTE_SEED) -verbose 1
}
set markers 0
if {[file exists $flow_dir/$stage/drc.rpt]} {
  set report [open $flow_dir/$stage/drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "eco-metal: $markers routing violations"
check_base_layers $before
check_supply_pins
set out [open $flow_dir/$stage/touched.txt w]
puts $out [join [lsort $touched] \n]
close $out
if {$markers} {
  write_db $flow_dir/$stage/rru_${stage}_failed.odb
  fail "$markers routing violations, listed in $flow_dir/$stage/drc.rpt"
}
save_stage $stage
