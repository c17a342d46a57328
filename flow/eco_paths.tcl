# Paths of the added and changed registers on the ECO layout

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $flow_dir/final/rru.odb
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/final/rru.spef
}

# Registers that the change added or changed, by name from the cone report
set names {}
set source [open $flow_dir/change/cones.json]
foreach name [regexp -all -inline {"(u_[^"]+)"} [read $source]] {
  if {![string match \"* $name]} {
    lappend names $name
  }
}
close $source
set registers [get_cells $names]
puts "eco paths: [llength $registers] added or changed registers"

# Worst setup at SS and hold at FF into and out of them
set out [open $flow_dir/final/eco_paths.txt w]
foreach {corner delay label} {slow max setup fast min hold} {
  foreach {direction option} {into -to out_of -from} {
    set paths [find_timing_paths $option $registers -path_delay $delay -corner $corner \
      -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
    foreach path $paths {
      set line [format "%s %s %s %8.1f ps  %s -> %s" $label $corner $direction [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      puts $line
      puts $out $line
    }
  }
}
close $out
