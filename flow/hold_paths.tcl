# Hold paths of one sign-off mode

source [file join [file dirname [info script]] setup.tcl]
set stage hold
set ::clock_tree_built 1
load_stage drt {slow fast}
file mkdir $flow_dir/$stage

# Time the extracted routes, each corner reading them on its own
set mode [file rootname [file tail $::env(SDC_FILE)]]
set spef $flow_dir/$stage/routed_$mode.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# List the endpoints under the margin at FF with their hold slack (ps)
set margin $::env(ROUTED_HOLD_MARGIN)
set out [open $::env(HOLD_PATHS) w]
set count 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 100000 \
                -endpoint_path_count 1] {
  puts $out [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
}
close $out
file delete $spef
puts "hold paths: $count endpoints of mode $mode under $margin ps at the fast corner"
report_checks -path_delay min -corner fast -group_path_count 3 -format end
