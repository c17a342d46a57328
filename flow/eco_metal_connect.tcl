# Spares reconnected, before routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_metal_edits.tcl]
set stage connect
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(ECO_METAL_START)
file mkdir $flow_dir/$stage

set before [base_layers]
set touched [apply_eco_edits $::env(ECO_METAL_EDITS)]
check_base_layers $before

# Write the touched nets for the router and the sign-off goals
set out [open $flow_dir/$stage/touched.txt w]
puts $out [join [lsort $touched] \n]
close $out
save_stage $stage
