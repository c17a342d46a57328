# Spare cell groups

source [file join [file dirname [info script]] setup.tcl]
set stage spares
load_stage scan
file mkdir $flow_dir/$stage

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }

# Cells of each kind of group, by role: master without its flavour, and count.
# The answer and decision groups carry the registers, selects and XOR2 of a
# register added at a new address. A select is an AO22 fed with the select
# line and its complement, since the kit has no mux, so each group has an
# inverter for that complement.
set common {nand NAND2x1 2 nor NOR2x1 2 aoi AOI22x1 1 oai OAI22x1 1 inv INVx1 2 buffer BUFx4 1
  hold HB2xp67 2 tiehi TIEHIx1 1 tielo TIELOx1 1}
set contents [dict create \
  core     [list flop SDFHx1 2 select AO22x1 1 select_inverter INVx1 1 xor XOR2x1 1 {*}$common] \
  ring     [list flop SDFHx1 2 select AO22x1 1 select_inverter INVx1 1 xor XOR2x1 1 {*}$common] \
  answer   [list flop SDFHx1 4 select AO22x1 6 select_inverter INVx1 1 xor XOR2x1 3 {*}$common] \
  decision [list flop SDFHx1 4 select AO22x1 6 select_inverter INVx1 1 xor XOR2x1 3 {*}$common]]
set rows_of {core 3 ring 3 answer 5 decision 5}
set flavour $::env(SPARE_FLAVOUR)

# Find the macros' halos and the placement blockages
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Places of the clusters: the answer groups above the ring pins' centre,
# where the ring node's answer register lands, the decision groups beside
# the decision unit's row memories, and the ring-clock groups along the
# ring pins in the lowest rows
set core [$block getCoreArea]
set ring_x {}
foreach bterm [$block getBTerms] {
  if {[string match $::env(SPARE_RING_PINS) [$bterm getName]]} {
    lassign [$bterm getFirstPinLocation] found x y
    lappend ring_x [um $x]
  }
}
if {![llength $ring_x]} {
  fail "no pin matches $::env(SPARE_RING_PINS)"
}
set ring_low [tcl::mathfunc::min {*}$ring_x]
set ring_high [tcl::mathfunc::max {*}$ring_x]
set ring_centre [expr {($ring_low + $ring_high) / 2}]
set answer_y [expr {[um [$core yMin]] + $::env(SPARE_ANSWER_DEPTH)}]
set pitch $::env(SPARE_CLUSTER_PITCH)
set clusters(answer) {}
foreach dy {0 1} {
  foreach dx {-1 0 1} {
    lappend clusters(answer) [list [expr {$ring_centre + $dx * $pitch}] [expr {$answer_y + $dy * $pitch * 7 / 8}]]
  }
}

set decision_x -1
set decision_low {}
set decision_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $::env(SPARE_DECISION_MACROS) [$inst getName]]} {
    set box [$inst getBBox]
    set decision_x [expr {max($decision_x, [um [$box xMax]])}]
    lappend decision_low [um [$box yMin]]
    lappend decision_high [um [$box yMax]]
  }
}
if {$decision_x < 0} {
  fail "no macro matches $::env(SPARE_DECISION_MACROS)"
}
set decision_x [expr {$decision_x + $::env(MACRO_HALO) + $pitch / 4}]
set decision_y [expr {([tcl::mathfunc::min {*}$decision_low] + [tcl::mathfunc::max {*}$decision_high]) / 2}]
set clusters(decision) [list [list $decision_x [expr {$decision_y - $pitch * 3 / 4}]] \
  [list $decision_x [expr {$decision_y + $pitch * 3 / 4}]]]

set ring_y [expr {[um [$core yMin]] + 1.5}]
set clusters(ring) {}
for {set index 1} {$index <= $::env(SPARE_RING_GROUPS)} {incr index} {
  set x [expr {$ring_low + ($ring_high - $ring_low) * $index / ($::env(SPARE_RING_GROUPS) + 1.0)}]
  lappend clusters(ring) [list $x $ring_y]
}

# Ask the site script for a place for each group
set geometry $flow_dir/$stage/geometry.json
set out [open $geometry w]
puts $out "\{\"core\": \[[um [$core xMin]], [um [$core yMin]], [um [$core xMax]], [um [$core yMax]]\],"
puts $out " \"obstacles\": \[[join [lmap box $keepouts { format {[%s]} [join [lmap v $box { um $v }] {, }] }] {, }]\],"
puts $out " \"clusters\": \{[join [lmap kind {answer decision ring} {
  format {"%s": [%s]} $kind [join [lmap place $clusters($kind) { format {[%.3f, %.3f]} {*}$place }] {, }]
}] {, }]\}\}"
close $out
set site_list $flow_dir/$stage/sites.txt
if {[catch {exec python3 $flow_scripts/spares.py --geometry $geometry --sites $site_list \
               --reach $::env(SPARE_REACH)} plan]} {
  puts $plan
  fail "no sites for the spare groups"
}
puts $plan

# Occupied spans of each row: the taps and the groups placed so far
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Whether a group of the given row widths fits with its lower left corner at (x, y)
proc fits {x y widths} {
  global rows taken keepouts row_height
  set row_y $y
  foreach width $widths {
    if {![dict exists $rows $row_y]} {
      return 0
    }
    set inside 0
    foreach segment [dict get $rows $row_y] {
      lassign $segment row_x0 row_x1
      if {$x >= $row_x0 && $x + $width <= $row_x1} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $taken $row_y]} {
      foreach span [dict get $taken $row_y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          return 0
        }
      }
    }
    foreach box $keepouts {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx1 && $x + $width > $bx0 && $row_y < $by1 && $row_y + $row_height > $by0} {
        return 0
      }
    }
    incr row_y $row_height
  }
  return 1
}

# Nets the groups share
set scan_enable [$block findNet scan_en]
set clock_nets {}
foreach {kind port} [list core $::env(SCAN_CLOCK) answer $::env(SCAN_CLOCK) decision $::env(SCAN_CLOCK) \
                        ring $::env(SCAN_RING_CLOCK)] {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    fail "no net on the clock port $port"
  }
  dict set clock_nets $kind $net
}

# Place and wire each group
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set search [expr {round(12.0 * $dbu)}]
set placed_cells 0
set group_list [open $flow_dir/$stage/groups.txt w]
puts $group_list "# cell group kind role master x y orient (um), as the spares stage placed them"
set sites [open $site_list]
while {[gets $sites line] >= 0} {
  lassign $line group kind site_x site_y
  set target_x [expr {round($site_x * $dbu)}]
  set target_y [expr {round($site_y * $dbu)}]

  # spread the cells over the group's rows, widest first, each into the shortest row
  set cells {}
  foreach {role master count} [dict get $contents $kind] {
    for {set index 0} {$index < $count} {incr index} {
      set lib_master [$db findMaster ${master}_ASAP7_75t_$flavour]
      if {$lib_master eq "NULL"} {
        fail "no master ${master}_ASAP7_75t_$flavour"
      }
      lappend cells [list ${group}_$role$index $lib_master [$lib_master getWidth] $role]
    }
  }
  set row_count [dict get $rows_of $kind]
  set widths [lrepeat $row_count 0]
  set slots {}
  foreach cell [lsort -integer -decreasing -index 2 $cells] {
    set shortest 0
    for {set row 1} {$row < $row_count} {incr row} {
      if {[lindex $widths $row] < [lindex $widths $shortest]} {
        set shortest $row
      }
    }
    lappend slots [list {*}$cell $shortest [lindex $widths $shortest]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [lindex $cell 2]}]
  }
  set group_width [tcl::mathfunc::max {*}$widths]
  set group_height [expr {$row_count * $row_height}]

  # the free corner nearest the site, on the site grid
  set best {}
  foreach row_y [dict keys $rows] {
    set dy [expr {abs($row_y + $group_height / 2 - $target_y)}]
    if {$dy > $search} {
      continue
    }
    set first [expr {[$core xMin] + (($target_x - $group_width / 2 - $search - [$core xMin]) / $site_width) * $site_width}]
    for {set x $first} {$x <= $target_x + $search} {incr x [expr {4 * $site_width}]} {
      set cost [expr {abs($x + $group_width / 2 - $target_x) + $dy}]
      if {$best ne "" && $cost >= [lindex $best 0]} {
        continue
      }
      if {[fits $x $row_y $widths]} {
        set best [list $cost $x $row_y]
      }
    }
  }
  if {$best eq ""} {
    fail "no room for $group within 12 um of ($site_x, $site_y)"
  }
  lassign $best cost group_x group_y

  # the group's own ties
  set low [odb::dbNet_create $block ${group}_low]
  set high [odb::dbNet_create $block ${group}_high]
  foreach slot $slots {
    lassign $slot name master width role row offset
    set inst [odb::dbInst_create $block $master $name]
    set cell_y [expr {$group_y + $row * $row_height}]
    $inst setOrient [lindex [dict get $rows $cell_y] 0 2]
    $inst setLocation [expr {$group_x + $offset}] $cell_y
    $inst setPlacementStatus FIRM
    dict lappend taken $cell_y [list [expr {$group_x + $offset}] [expr {$group_x + $offset + $width}]]
    incr placed_cells
    puts $group_list [format "%s %s %s %s %s %.3f %.3f %s" $name $group $kind $role [$master getName] \
      [um [expr {$group_x + $offset}]] [um $cell_y] [$inst getOrient]]

    switch $role {
      tielo { [$inst findITerm L] connect $low }
      tiehi { [$inst findITerm H] connect $high }
      flop {
        # D held low, the scan input on its own output until the chains are stitched
        set output [odb::dbNet_create $block ${name}_qn]
        [$inst findITerm CLK] connect [dict get $clock_nets $kind]
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm QN] connect $output
        [$inst findITerm SI] connect $output
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
    }
    # Hold every spare but the flops against repair. The tree builder stops on a
    # flop that it may not touch, so the flops are only fixed in place.
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [list $low $high] {
    $net setDoNotTouch 1
  }

  # reserve the rest of the group's box
  for {set row 0} {$row < $row_count} {incr row} {
    set row_y [expr {$group_y + $row * $row_height}]
    dict lappend taken $row_y [list $group_x [expr {$group_x + $group_width}]]
  }
  puts [format "spares: %-18s %-8s %2d cells at (%.2f, %.2f), %.2f um from its site" \
    $group $kind [llength $slots] [um $group_x] [um $group_y] [um $cost]]
}
close $sites
close $group_list
global_connect
check_supply_pins
puts "spares: $placed_cells cells placed"
check_constraints
save_stage $stage
