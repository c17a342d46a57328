# Constraints of one mode on the routed block

source [file join [file dirname [info script]] setup.tcl]

# Read both corners, so that the port budgets count from the register
# nearest the mean clock arrival at both, as in the flow's final stage
set ::clock_tree_built 1
read_libraries {slow fast}
read_db [stage_file final odb]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file final spef]
}
read_constraints
set_propagated_clock [all_clocks]

# Write the constraints back as plain commands, with every budget and its
# reference register resolved
if {[info exists ::env(VIEWS_SDC_OUT)]} {
  set written $::env(VIEWS_SDC_OUT)
  write_sdc -digits 4 $written

  # Drop the library from each driving cell. The writer names the slow
  # corner's, which a session of the fast corner alone does not have.
  set in [open $written]
  set text [read $in]
  close $in
  regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text
  set lines [lsearch -all -inline -not -regexp [split $text \n] {^# (generated-by|libraries):}]
  set out [open $written w]
  puts $out "# rru constraints from $::env(SDC_FILE), resolved on [stage_file final odb] by flow/views_sdc.tcl"
  puts -nonewline $out [join $lines \n]
  close $out
  puts "views: wrote $written"
}

# Record the worst endpoints of each corner, for the comparison of the
# written constraints with the mode's own
set out [open $::env(VIEWS_FIGURES) w]
foreach corner {slow fast} {
  foreach delay {max min} {
    foreach path [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack \
                    -group_path_count 20 -endpoint_path_count 1] {
      puts $out [format "%s %s %s %.2f" $corner $delay \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
  puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
close $out
puts "views: wrote $::env(VIEWS_FIGURES)"
