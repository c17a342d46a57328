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
  set name rru_$stage
  if {$stage eq "place"} {
    set name rru_placed
  }
  return $::flow_dir/$stage/$name.$suffix
}

# Read the slow corner, three threshold flavours
proc read_libraries {} {
  global platform macro_masters
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
      set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
      if {[llength $files] != 1} {
        fail "expected one SS Liberty file for $group $vt, found [llength $files]"
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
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
proc read_constraints {} {
  set sdc $::env(SDC_FILE)
  if {![file exists $sdc]} {
    fail "no constraints at $sdc"
  }
  tee -variable messages -quiet "read_sdc $sdc"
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

proc check_constraints {} {
  if {![check_setup -verbose]} {
    fail "check_setup found unconstrained or unclocked logic"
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

# Report cells, the SLVT share and the utilization of the L
proc report_cells {label} {
  source $::flow_dir/floorplan/geometry.tcl
  set dbu [[ord::get_db_block] getDefUnits]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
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

proc load_stage {stage} {
  read_libraries
  read_db [stage_file $stage odb]
  read_constraints
  set_estimates
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {stage} {
  file mkdir $::flow_dir/$stage
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}
