# Functional change on the 1.0 final layout

source [file join [file dirname [info script]] setup.tcl]
set stage change
set ::clock_tree_built 1
file mkdir $flow_dir/$stage
set report_file [open $flow_dir/$stage/change.txt w]

proc note {line} {
  puts "change: $line"
  puts $::report_file $line
  flush $::report_file
}

# Read the 1.0 final database, never written back
read_libraries {slow fast}
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
set_estimates
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Remember the 1.0 cells, nets and hold flags
set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [$net isDoNotTouch]
}
note "start: [dict size $start_cells] cells and [dict size $start_nets] nets in $::env(ECO_START)"

# Take the fill out, remembering it, so that the new cells find room
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [$master getName] $x $y [$inst getOrient]]
  }
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
remove_fillers
note "[llength $fillers] fill cells taken out"

# Apply the edits, one a line: net NAME, cell NAME MASTER, register NAME
# MASTER, connect INST PIN NET, rewire INST PIN NET
set touched {}
set new_cells {}
set new_flops {}
set source [open $::env(ECO_CHANGES)]
while {[gets $source line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set kind [lindex $line 0]
  switch -- $kind {
    net {
      if {[$block findNet [lindex $line 1]] ne "NULL"} {
        fail "net [lindex $line 1] exists already"
      }
      odb::dbNet_create $block [lindex $line 1]
    }
    cell - register {
      lassign $line kind name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        fail "no master $master_name"
      }
      if {[$block findInst $name] ne "NULL"} {
        fail "instance $name exists already"
      }
      # Escape the brackets of a register's name, as the database holds the
      # 1.0 registers, so that the DEF and the parasitics name it alike
      set name [string map [list {[} {\[} {]} {\]}] $name]
      set inst [odb::dbInst_create $block $master $name]
      lappend new_cells $inst
      if {$kind eq "register"} {
        lappend new_flops $inst
      }
    }
    connect - rewire {
      lassign $line kind name pin_name net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        fail "cannot read '$line'"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        fail "no pin $pin_name on $name"
      }
      if {$kind eq "rewire"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched $net_name 1
    }
    default {
      fail "cannot read '$line' in $::env(ECO_CHANGES)"
    }
  }
}
close $source
global_connect
note "edits: [llength $new_cells] cells, of them [llength $new_flops] flops"

# Start each new cell at the mean of the placed cells that share its nets,
# leaving out the wide nets (clock, scan enable, resets), and repeat for
# cells that only meet other new cells
proc neighbours_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set unplaced $new_cells
for {set round 0} {$round < 8 && [llength $unplaced]} {incr round} {
  set left {}
  set centres {}
  foreach inst $unplaced {
    set centre [neighbours_centre $inst]
    if {$centre eq ""} {
      lappend left $inst
    } else {
      dict set centres $inst $centre
    }
  }
  dict for {inst centre} $centres {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] new cells meet no placed cell, such as [[lindex $unplaced 0] getName]"
}

# Hang the new loads of each 1.0 net on the buffer of its tree nearest to
# them, and behind a buffer of their own where there are two or more, so
# that a 1.0 driver sees one more load at most
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $::start_cells [$inst getName]]
        && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![$output isDoNotTouch]} {
        lappend nets {*}[tree_nets $output]
      }
    }
  }
  return $nets
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set isolated 0
set moved_loads 0
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  set nearest $net
  set best {}
  foreach candidate [tree_nets $net] {
    set place [driver_place $candidate]
    if {$place eq ""} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set nearest $candidate
      set best $distance
    }
  }
  set target $nearest
  if {[llength $loads] > 1} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_isolate_$isolated]
    set target [odb::dbNet_create $block eco_isolate_net_$isolated]
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $target
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set new_names [$buffer getName] 1
    dict set touched [$nearest getName] 1
    incr isolated
  }
  foreach iterm $loads {
    if {$target ne $net} {
      $iterm disconnect
      $iterm connect $target
      incr moved_loads
    }
  }
}
global_connect
note "loads: $isolated buffers isolate the new loads of 1.0 nets, $moved_loads new pins moved onto them or onto nearer buffers of a tree"

# Leaves of core_clk that no clock gate feeds, with their sinks. A leaf has
# room while it has fewer sinks than the fullest of them.
proc ungated {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} {
      return 1
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
set leaf_places {}
set fullest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks == 0 || ![ungated $net $::env(SCAN_CLOCK)]} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  dict set leaves [$net getName] [list $sinks {*}[$driver getLocation]]
  set places {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend places {*}[[$iterm getInst] getLocation]
    }
  }
  dict set leaf_places [$net getName] $places
  set fullest [expr {max($fullest, $sinks)}]
}
note "[dict size $leaves] ungated leaves of $::env(SCAN_CLOCK), the fullest with $fullest sinks"

# Follow a chain net through buffers and inverters to the scan inputs and
# scan outputs that it reaches
proc chain_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend loads [list flop $iterm]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm]
    }
  }
  return $loads
}

proc trace_chains {count} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while 1 {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $index reaches [llength $loads] scan inputs or outputs after [llength $flops] flops"
      }
      lassign [lindex $loads 0] kind load
      if {$kind eq "port"} {
        break
      }
      set flop [$load getInst]
      lappend flops $flop
      if {[llength $flops] > 100000} {
        fail "chain $index does not end"
      }
      set net [[$flop findITerm QN] getNet]
    }
    dict set chains $index $flops
  }
  return $chains
}

# Clock each new flop from the ungated leaf with room whose nearest sink
# lies nearest to it, since the router joins the new sink to the leaf's wire
# there. Then stitch it beside the nearest chained flop of a chain that may
# grow, one on the same leaf first, so that the core chains stay within one
# flop of each other and most new scan hops stay within one leaf, as in the
# 1.0 chains, where a hop between leaves sees their skew.
set core_chains $::env(SCAN_CHAINS)
set chains [trace_chains $core_chains]
set total [llength $new_flops]
set lengths {}
dict for {index flops} $chains {
  dict set lengths $index [llength $flops]
  incr total [llength $flops]
}
set short [expr {$total / $core_chains}]
set long_chains [expr {$total % $core_chains}]
note "scan: [llength $new_flops] new flops into $core_chains chains of [join [lsort -integer -unique [dict values $lengths]] { or }] flops"

set enables {}
dict for {index flops} $chains {
  foreach chained $flops {
    lappend enables [list {*}[$chained getLocation] [[$chained findITerm SE] getNet]]
  }
}
set scan_buffers 0
set same_leaf 0
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set leaf_name {}
  dict for {name entry} $leaves {
    if {[lindex $entry 0] >= $fullest} {
      continue
    }
    foreach {sink_x sink_y} [dict get $leaf_places $name] {
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$leaf_name eq "" || $distance < $leaf_distance} {
        set leaf_name $name
        set leaf_distance $distance
      }
    }
  }
  if {$leaf_name eq ""} {
    fail "no ungated leaf with room for [$flop getName]"
  }
  set leaf [$block findNet $leaf_name]

  set long 0
  foreach length [dict values $lengths] {
    if {$length > $short} {
      incr long
    }
  }
  set best {}
  set best_key {}
  dict for {index flops} $chains {
    set length [dict get $lengths $index]
    if {$length > $short || ($length == $short && $long >= $long_chains)} {
      continue
    }
    foreach chained $flops {
      lassign [$chained getLocation] chained_x chained_y
      set distance [expr {abs($chained_x - $x) + abs($chained_y - $y)}]
      set key [list [expr {[[$chained findITerm CLK] getNet] ne $leaf}] $distance]
      if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
          || ([lindex $key 0] == [lindex $best_key 0] && $distance < [lindex $best_key 1])} {
        set best [list $index $chained]
        set best_key $key
      }
    }
  }
  if {$best eq ""} {
    fail "no chain takes [$flop getName]"
  }
  set best_distance [lindex $best_key 1]
  if {![lindex $best_key 0]} {
    incr same_leaf
  }
  lassign $best index chained
  [$flop findITerm CLK] connect $leaf
  dict set touched [$leaf getName] 1
  dict set leaves [$leaf getName] [lreplace [dict get $leaves [$leaf getName]] 0 0 \
    [expr {[lindex [dict get $leaves [$leaf getName]] 0] + 1}]]
  set flops [dict get $chains $index]
  set position [lsearch -exact $flops $chained]

  # Take the successor's scan input, or the chain's end for the last flop
  set loads [chain_loads [[$chained findITerm QN] getNet]]
  lassign [lindex $loads 0] kind load
  if {$kind eq "port"} {
    set successor_pin [$chained findITerm SI]
    set insert_at $position
  } else {
    set successor_pin $load
    set insert_at [expr {$position + 1}]
  }
  set hop_net [$successor_pin getNet]
  dict set touched [$hop_net getName] 1
  $successor_pin disconnect

  # A far scan input on a 1.0 net would load its driver with a long wire,
  # which the repair may not mend, so it gets a buffer of its own beside
  # the chained flop
  if {$best_distance > 10 * $dbu} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_scan_buffer_$scan_buffers]
    set scan_net [odb::dbNet_create $block eco_scan_net_$scan_buffers]
    [$buffer findITerm A] connect $hop_net
    [$buffer findITerm Y] connect $scan_net
    $buffer setLocation {*}[$chained getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    set hop_net $scan_net
    incr scan_buffers
  }
  [$flop findITerm SI] connect $hop_net
  $successor_pin connect [[$flop findITerm QN] getNet]
  # scan enable from the nearest 1.0 scan flop, whichever its chain
  lassign [$flop getLocation] x y
  set enable {}
  foreach entry $enables {
    lassign $entry enable_x enable_y net
    set distance [expr {abs($enable_x - $x) + abs($enable_y - $y)}]
    if {$enable eq "" || $distance < $enable_distance} {
      set enable $net
      set enable_distance $distance
    }
  }
  [$flop findITerm SE] connect $enable
  dict set touched [$enable getName] 1
  dict set chains $index [linsert $flops $insert_at $flop]
  dict incr lengths $index
  note [format "scan: %s on %s, %.1f um from its nearest sink, into chain %d beside %s, %.1f um away" \
    [$flop getName] [$leaf getName] [expr {double($leaf_distance) / $dbu}] $index [$chained getName] \
    [expr {double($best_distance) / $dbu}]]
}
global_connect
note "scan: $same_leaf new flops beside a chained flop of their own leaf, $scan_buffers buffers for far scan inputs"
set chains [trace_chains $core_chains]
set lengths [lmap index [dict keys $chains] { llength [dict get $chains $index] }]
note "scan: core chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "the core chains differ by more than one flop"
}

# Legalize the new cells with every 1.0 cell held
proc hold_start_cells {hold} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      $inst setPlacementStatus [expr {$hold ? "LOCKED" : [dict get $::start_cells $name]}]
    }
  }
}
hold_start_cells 1
detailed_placement

# Repair the new nets only: every 1.0 cell and net is held, and stays locked
# in place, so the repair can size, buffer and move nothing but what was added
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
report_timing $stage before_repair {slow fast}
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
hold_start_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} {
    $net setDoNotTouch [dict get $start_nets [$net getName]]
  }
}
note "repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# Every 1.0 cell must stand where it stood, with its master
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    continue
  }
  lassign [dict get $start_places $name] x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]
      || [$inst getPlacementStatus] ne [dict get $start_cells $name]} {
    if {[incr moved] <= 5} {
      puts "  $name moved from $x $y $orient to [$inst getLocation] [$inst getOrient]"
    }
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
if {$moved || $resized} {
  fail "$moved 1.0 cells moved and $resized resized"
}

# Put back every fill cell that no new cell covers, and fill the rest
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows {}
foreach box $new_boxes {
  dict lappend rows [lindex $box 1] $box
}
set given_way {}
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set covered 0
  if {[dict exists $rows $y]} {
    foreach box [dict get $rows $y] {
      if {$x < [lindex $box 2] && [lindex $box 0] < $x1} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    lappend given_way $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus [dict get $start_cells $name]
  incr restored
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
set fill_added [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] ECO_FILLER_*]]
note "fill: $restored of [llength $fillers] fill cells put back, [llength $given_way] gave way to new cells, $fill_added added"
set out [open $flow_dir/$stage/fill_given_way.txt w]
puts $out [join $given_way \n]
close $out
if {[catch {check_placement -verbose -report_file_name $flow_dir/$stage/placement_faults.rpt} message]} {
  fail "the placement is not legal: $message"
}

# Route the changed nets: take the wires off every net whose pins changed
set added_nets 0
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    incr added_nets
    continue
  }
  if {[dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "routing: [dict size $touched] 1.0 nets with changed pins, $added_nets new nets"
global_route -end_incremental -congestion_report_file $flow_dir/$stage/congestion.rpt
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $flow_dir/$stage/drc.rpt -bottom_routing_layer $bottom \
  -top_routing_layer $top -or_seed $::env(ROUTE_SEED) -verbose 1
set markers 0
if {[file exists $flow_dir/$stage/drc.rpt]} {
  set report [open $flow_dir/$stage/drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
note "routing: $markers violations after detailed routing"
set antennas [check_antennas -report_file $flow_dir/$stage/antenna.rpt]
note "routing: $antennas nets over the antenna ratios"

# Report and save
check_supply_pins
check_constraints
report_timing $stage timing {slow fast}
report_cells $stage
close $report_file
if {$markers || $antennas} {
  write_db $flow_dir/$stage/rru_change_failed.odb
  fail "$markers routing violations and $antennas antenna faults"
}
save_stage $stage
