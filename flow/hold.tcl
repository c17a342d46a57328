# Hold fix on the routed layout

source [file join [file dirname [info script]] setup.tcl]
set stage hold
set ::clock_tree_built 1
load_stage drt {slow fast}
set block [ord::get_db_block]
file mkdir $flow_dir/$stage

# Time the routes as extracted. The global routes left some port paths
# 10 ps faster than the repair saw them, since the detailed routes run
# shorter, so the last ones are mended here.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/$stage/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$stage/routed.spef
}
report_timing $stage before_repair {slow fast}

# Take each endpoint's least hold slack over the layout constraints and every
# sign-off mode, whose lists come from runs of their own. The layout
# constraints time scan enable free, and the shift modes' clock arrival
# differs from theirs, so scan inputs read closer there.
set margin $::env(ROUTED_HOLD_MARGIN)
set step $::env(ROUTED_HOLD_STEP)
set least {}
set modes {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 100000 \
                -endpoint_path_count 1] {
  dict set least [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
dict set modes layout [dict size $least]
foreach list $::env(HOLD_LISTS) {
  set mode [string map {paths_ {}} [file rootname [file tail $list]]]
  set count 0
  set file [open $list]
  while {[gets $file line] >= 0} {
    lassign $line name hold
    if {![dict exists $least $name] || $hold < [dict get $least $name]} {
      dict set least $name $hold
    }
    incr count
  }
  close $file
  dict set modes $mode $count
}
dict for {mode count} $modes {
  puts "hold: $count endpoints under $margin ps in $mode"
}

# Pad those whose setup under the layout constraints can take the delay
set fixes {}
set skipped 0
dict for {name hold} $least {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr skipped
    puts [format "hold: %s keeps %.1f ps of hold, it is a port" $name $hold]
    continue
  }
  set count [expr {int(ceil(($margin - $hold) / $step))}]
  set setup [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1]
  if {[llength $setup] && [get_property [lindex $setup 0] slack] < $::env(ROUTED_HOLD_GUARD) + $count * $step * 2} {
    incr skipped
    puts [format "hold: %s keeps %.1f ps of hold, its setup slack is too short" $name $hold]
    continue
  }
  lappend fixes [list $name $count $hold]
}
puts "hold: [llength $fixes] endpoints under $margin ps to pad, $skipped left for want of setup slack"

# Hold every cell in place, so that only the new buffers move
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Put the buffers in front of each endpoint and route their nets again
global_route -start_incremental
set touched {}
set added 0
foreach fix $fixes {
  lassign $fix name count hold
  for {set index 0} {$index < $count} {incr index} {
    set iterm [$block findITerm $name]
    dict set touched [[$iterm getNet] getName] 1
    set buffer [insert_buffer -buffer_cell $::env(PORT_HOLD_BUFFER) -load_pins [get_pins $name] \
      -buffer_name route_hold -net_name route_hold]
    foreach buffer_pin [[sta::sta_to_db_inst $buffer] getITerms] {
      if {[$buffer_pin getNet] ne "NULL"} {
        dict set touched [[$buffer_pin getNet] getName] 1
      }
    }
    incr added
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold: $added buffers, [dict size $touched] nets to route again"
global_route -end_incremental

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $flow_dir/$stage/drc.rpt -bottom_routing_layer $bottom \
  -top_routing_layer $top -or_seed $::env(ROUTE_SEED) -verbose 1
set markers 0
if {[file exists $flow_dir/$stage/drc.rpt]} {
  set report [open $flow_dir/$stage/drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "hold: $markers routing violations"
global_connect
check_supply_pins
if {$markers} {
  write_db $flow_dir/$stage/rru_hold_failed.odb
  fail "$markers routing violations, listed in $flow_dir/$stage/drc.rpt"
}
save_stage $stage
