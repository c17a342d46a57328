# Engineering change on the final layout

source [file join [file dirname [info script]] setup.tcl]
set stage eco
set ::clock_tree_built 1
load_stage final {slow fast}
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $flow_dir/$stage

# Read the fixes, one a line:
#   resize INSTANCE MASTER    give an instance another master of the same pins
#   buffer PIN MASTER         put a buffer (a hold delay) in front of a load pin
set fixes {}
set source [open $::env(ECO_FILE)]
while {[gets $source line] >= 0} {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3 || [lindex $line 0] ni {resize buffer}} {
    fail "cannot read the fix '$line' in $::env(ECO_FILE)"
  }
  lappend fixes $line
}
close $source
puts "eco: [llength $fixes] fixes from $::env(ECO_FILE)"

# Hold every cell in place, so that only the new and resized ones move
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

global_route -start_incremental
set touched {}
set count 0
foreach fix $fixes {
  lassign $fix kind name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  if {$kind eq "resize"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no instance $name"
    }
    $inst swapMaster $master
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  } else {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "no connected pin $name"
    }
    dict set touched [[$iterm getNet] getName] 1
    set buffer [insert_buffer -buffer_cell $master_name -load_pins [get_pins $name] \
      -buffer_name eco_buffer_$count -net_name eco_net_$count]
    foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  incr count
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Take the wires off every touched net, so that the router draws them anew
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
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
puts "eco: $markers routing violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_supply_pins
if {$markers} {
  write_db $flow_dir/$stage/rru_eco_failed.odb
  fail "$markers routing violations, listed in $flow_dir/$stage/drc.rpt"
}
save_stage $stage
