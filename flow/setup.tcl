# Stage set-up

set flow_scripts [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set macro_masters $::env(MACRO_MASTERS)
set_thread_count $::env(NUM_CORES)

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc stage_file {stage suffix} {
  set names {place rru_placed final rru}
  set name [expr {[dict exists $names $stage] ? [dict get $names $stage] : "rru_$stage"}]
  return $::flow_dir/$stage/$name.$suffix
}

# Read the Liberty of each corner, three threshold flavours. The SRAMs
# have one view, which serves both corners.
proc read_libraries {{corners slow}} {
  global platform macro_masters
  set process {slow SS fast FF}
  set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  set options {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    foreach {group date} $dates {
      foreach vt {LVT RVT SLVT} {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[dict get $process $corner]_nldm_$date.lib*]
        if {[llength $files] != 1} {
          fail "expected one $corner Liberty file for $group $vt, found [llength $files]"
        }
        read_liberty {*}$options [lindex $files 0]
      }
    }
    foreach macro $macro_masters {
      read_liberty {*}$options $platform/lib/NLDM/$macro.lib
    }
  }
}

proc read_physical_libraries {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# Treat every message of the SDC reader as an error, so that a name
# matching nothing stops the flow instead of dropping a constraint.
# STA-1122 is left out: the kit's FF library of SIMPLE RVT cells adds a
# non-unate arc to XOR2 and XNOR2 that the SS one lacks, and the timer
# keeps their unate arcs.
proc read_constraints {} {
  set sdc $::env(SDC_FILE)
  if {![file exists $sdc]} {
    fail "no constraints at $sdc"
  }
  tee -variable messages -quiet "read_sdc $sdc"
  set messages [join [lsearch -all -inline -not [split $messages \n] {*STA-1122*}] \n]
  if {$messages ne ""} {
    puts $messages
  }
  if {[regexp {WARNING|ERROR|Warning|Error} $messages]} {
    fail "the constraints in $sdc gave warnings"
  }
}

# Scan twin of a flop master and whether its output polarity flips:
# SDFH and SDFL have QN only, so the Q flops (x4) need an inverter.
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master -> edge drive vt]} {
    return [list SDF${edge}x${drive}_$vt 0]
  }
  if {[regexp {^DFF([HL])Qx4_(ASAP7_75t_\w+)$} $master -> edge vt]} {
    return [list SDF${edge}x4_$vt 1]
  }
  return {}
}

proc set_estimates {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Once the port delays have a reference pin, the timer counts the input
# ports that drive nothing (the unused si_data bits) as unconstrained
# endpoints. Those alone are let pass.
proc check_constraints {} {
  tee -variable report -quiet {check_setup -verbose}
  set block [ord::get_db_block]
  set faults {}
  set unread 0
  set excusable 0
  foreach line [split $report \n] {
    if {[string match Warning* $line]} {
      set excusable [string match "*unconstrained endpoints*" $line]
      set heading $line
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$excusable && $bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
        && [llength [[$bterm getNet] getITerms]] == 0} {
      incr unread
      continue
    }
    lappend faults "$heading $name"
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    fail "check_setup found unconstrained or unclocked logic"
  }
  if {$unread} {
    puts "check_setup: $unread unread input ports, and nothing else"
  }
}

# Every supply pin of every instance must sit on a net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins are unconnected"
  }
}

# Report setup slack overall and for the register file group, in ps
proc report_setup {label} {
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set group_wns 0.0
  set group_tns 0.0
  set worst [find_timing_paths -path_group regfile -path_delay max -group_path_count 1]
  if {[llength $worst]} {
    set group_wns [sta::time_sta_ui [[lindex $worst 0] slack]]
    foreach path [find_timing_paths -path_group regfile -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set group_tns [expr {$group_tns + [sta::time_sta_ui [$path slack]]}]
    }
  }
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps, regfile WNS %.1f ps TNS %.1f ps" \
    $label $wns $tns $group_wns $group_tns]
}

# Keep the buffer at each port. Timing repair removes buffers that it
# finds slow, and sign-off wants one between every switching port and its
# logic, so the net between a port and its lone buffer is set dont_touch.
proc hold_port_buffers {} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      $net setDoNotTouch 1
      incr held
    }
  }
  puts "port buffers: $held held"
}

# Module of a pin: its instance's hierarchy without the leaf
proc pin_module {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return port
  }
  set instance [string range $name 0 [expr {$slash - 1}]]
  set dot [string last . $instance]
  if {$dot < 0} {
    return top
  }
  return [string range $instance 0 [expr {$dot - 1}]]
}

# Write the slack of every corner, the regfile group and the failing paths
# by module to NAME.txt in the stage's folder, and print a summary. Hold
# is reported once the clocks are propagated.
proc report_timing {stage name {corners {}}} {
  set file $::flow_dir/$stage/$name.txt
  set out [open $file w]
  set summary {}
  set hold [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  foreach corner [expr {[llength $corners] ? $corners : [list {}]}] {
    set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set line [format "%s: setup WNS %.1f ps TNS %.1f ps" [string trim "$stage $corner"] \
      [worst_slack -max {*}$options] [total_negative_slack -max {*}$options]]
    if {$hold} {
      append line [format ", hold WNS %.1f ps TNS %.1f ps" \
        [worst_slack -min {*}$options] [total_negative_slack -min {*}$options]]
    }
    lappend summary $line
  }

  set group_ends [find_timing_paths -path_group regfile -path_delay max -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1]
  set group_wns 0.0
  set group_tns 0.0
  if {[llength $group_ends]} {
    set group_wns [get_property [lindex $group_ends 0] slack]
  }
  foreach end $group_ends {
    set slack [get_property $end slack]
    if {$slack >= 0} {
      break
    }
    set group_tns [expr {$group_tns + $slack}]
  }
  lappend summary [format "%s: regfile WNS %.1f ps TNS %.1f ps" $stage $group_wns $group_tns]

  # Worst setup slack at each interface's input and output ports
  foreach prefix {si pix ref req dec ring} {
    set line [format "%s: %s_*" $stage $prefix]
    foreach {direction from_to} {input -from output -to} {
      set ports [get_ports -quiet ${prefix}_* -filter "direction == $direction"]
      set paths [expr {[llength $ports] ? [find_timing_paths $from_to $ports -path_delay max \
        -sort_by_slack -group_path_count 1] : {}}]
      if {[llength $paths]} {
        append line [format " %ss WNS %.1f ps" $direction [get_property [lindex $paths 0] slack]]
      }
    }
    lappend summary $line
  }

  # Count the failing endpoints by the modules at either end
  set pairs {}
  set failing [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  foreach end $failing {
    set key [list [pin_module [get_property $end startpoint]] [pin_module [get_property $end endpoint]]]
    if {![dict exists $pairs $key]} {
      dict set pairs $key [list 0 [get_property $end slack]]
    }
    dict set pairs $key [list [expr {[lindex [dict get $pairs $key] 0] + 1}] [lindex [dict get $pairs $key] 1]]
  }
  lappend summary [format "%s: %d failing setup endpoints in %d module pairs" $stage [llength $failing] [dict size $pairs]]
  foreach line $summary {
    puts $line
    puts $out $line
  }

  puts $out "\nworst slack  endpoints  startpoint module -> endpoint module"
  set shown 0
  dict for {key value} $pairs {
    lassign $value count worst
    set line [format "%9.1f  %9d  %s -> %s" $worst $count {*}$key]
    puts $out $line
    if {[incr shown] <= 5} {
      puts "  $line"
    }
  }

  puts $out "\nworst endpoints"
  foreach end [lrange $failing 0 49] {
    puts $out [format "%9.1f  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  close $out
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} > $::flow_dir/$stage/${name}_paths.txt
  if {$hold} {
    report_checks -path_delay min -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} >> $::flow_dir/$stage/${name}_paths.txt
  }
}

# Report cells, the SLVT share and the utilization of the L, fillers left out
proc report_cells {label} {
  source $::flow_dir/floorplan/geometry.tcl
  set dbu [[ord::get_db_block] getDefUnits]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {double($slvt) / $cells}]
  puts [format "%s: %d cells, SLVT %.1f%%, utilization of the L %.1f%%" \
    $label $cells [expr {100 * $share}] [expr {100 * $area / $fp_l_core_area}]]
  return $share
}

# Hold every macro to R0 or MY, the row grid, the die, the L and its own room
proc check_macros {} {
  source $::flow_dir/floorplan/geometry.tcl
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set row_y [expr {round([lindex $fp_core 1] * $dbu)}]
  lassign [lmap v $fp_keepout { expr {round($v * $dbu)} }] keepout_x keepout_y
  set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else { continue } }]
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set problems {}
    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "is oriented [$inst getOrient]"
    }
    if {$x0 % $grid || $y0 % $grid || ($y0 - $row_y) % 270} {
      lappend problems "is off the grid"
    }
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      lappend problems "leaves the die"
    }
    if {$x1 > $keepout_x && $y1 > $keepout_y} {
      lappend problems "reaches into the notch"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {$other ne $inst && $x0 < [$obox xMax] && [$obox xMin] < $x1 && $y0 < [$obox yMax] && [$obox yMin] < $y1} {
        lappend problems "overlaps [$other getName]"
      }
    }
    foreach problem $problems {
      puts "  $name $problem"
      incr faults
    }
  }
  if {$faults} {
    fail "$faults macro placement faults"
  }
}

# Stages behind the clock tree set ::clock_tree_built first, so that the
# SDC counts the port budgets from the tree's mean arrival
proc load_stage {stage {corners slow}} {
  read_libraries $corners
  read_db [stage_file $stage odb]
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_estimates
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {stage} {
  file mkdir $::flow_dir/$stage
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

# Pad the data inputs for hold on the port's own net, ahead of the point
# where it meets the valid's logic. Left to the repair, the padding lands on
# each register's D after the select, where it also delays the valid's
# setup-critical path, and every register that a pin feeds takes a chain of
# its own. A round adds one buffer to each pin whose paths miss the margin
# at the fast corner and keep the guard at the slow corner. Valids, readies
# and the test pins are left out, since they also feed clock gate enables.
proc pad_port_inputs {patterns margin guard rounds} {
  set cell $::env(PORT_HOLD_BUFFER)
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set padded 0
    foreach port [get_ports -quiet $patterns -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $port]
      if {$net eq ""} {
        continue
      }

      # find the last net of the port's own chain, before it branches
      set driver $port
      while 1 {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} {
          break
        }
        set load_cell [get_cells -of_objects [lindex $loads 0]]
        if {![string match BUF* [get_property $load_cell ref_name]]} {
          break
        }
        set driver [get_pins -of_objects $load_cell -filter "direction == output"]
        set net [get_nets -of_objects $driver]
      }
      if {![llength $loads]} {
        continue
      }

      set hold [find_timing_paths -through $driver -path_delay min -corner fast -group_path_count 1]
      set setup [find_timing_paths -through $driver -path_delay max -corner slow -group_path_count 1]
      if {![llength $hold] || ![llength $setup]} {
        continue
      }
      if {[get_property [lindex $hold 0] slack] >= $margin || [get_property [lindex $setup 0] slack] < $guard} {
        continue
      }
      insert_buffer -net [get_full_name $net] -buffer_cell $cell -buffer_name port_hold -net_name port_hold
      incr padded
    }
    puts "pad_port_inputs: round [expr {$round + 1}], $padded pins padded"
    if {!$padded} {
      break
    }
    incr added $padded
    estimate_parasitics -placement
  }
  puts "pad_port_inputs: $added buffers on the data inputs' own nets"
}

# Driver of a clock net, if a tree buffer
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        return $driver
      }
    }
  }
  return NULL
}

