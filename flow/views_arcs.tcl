# Port arcs of the flat block or of its timing model

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_scripts views_setup.tcl]
set corner $::env(VIEWS_CORNER)
set tag [corner_tag $corner]
set side $::env(VIEWS_SIDE)
set work $::env(VIEWS_WORK)

# A few ports of every interface, each with logic behind it
set ports {
  si_valid si_data[0] si_data[66] si_ready
  pix_tvalid pix_tdata[0] pix_tdata[127] pix_tlast pix_tuser[15] pix_tready
  ref_tvalid ref_tdata[0] ref_tdata[255] ref_tlast ref_tuser[0] ref_tready
  req_valid req_data[0] req_data[50] req_ready
  dec_valid dec_data[0] dec_data[126] dec_ready
  ring_in_valid ring_in_data[0] ring_in_data[63] ring_out_valid ring_out_data[0] ring_out_data[63]
  scan_in[0] scan_in[15] scan_in[16] scan_out[0] scan_out[15] scan_out[16]
}

proc progress {text} {
  puts "views_arcs [file tail $::env(VIEWS_SDC)] $::side $::tag: $text"
  flush stdout
}

# Write a wrapper with the block's ports around one instance of the model
proc write_wrapper {netlist file} {
  set in [open $netlist]
  set declarations {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
      lappend declarations [list $direction $range $name]
    } elseif {[llength $declarations]} {
      break
    }
  }
  close $in
  set names [lmap declaration $declarations { lindex $declaration 2 }]
  set out [open $file w]
  puts $out "module rru_wrapper ([join $names {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $out " $direction $range $name;"
  }
  puts $out " rru u_rru ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
  puts $out "endmodule"
  close $out
  return [llength $names]
}

# Read the routed block, or the wrapper around its model
if {$side eq "flat"} {
  read_libraries $corner
  read_db [stage_file final odb]
  read_spef [stage_file final spef]
  set patterns {^set_driving_cell ^set_input_delay ^set_output_delay}
} else {
  set wrapper [file rootname $::env(VIEWS_ARCS)]_wrapper.v
  progress "wrapper with [write_wrapper $::env(VIEWS_NETLIST) $wrapper] ports"
  read_liberty $::env(VIEWS_LIB)
  read_verilog $wrapper
  link_design rru_wrapper
  # Keep only what the top would give the model: clocks, loads, modes,
  # exceptions between clocks and ports, and the global derates
  set patterns {^current_design ^set_driving_cell ^set_input_delay ^set_output_delay get_cells get_pins get_lib_cells}
}

# Read the mode's constraints without port budgets and drivers
set sdc $work/[file rootname [file tail $::env(VIEWS_SDC)]]_${side}_$tag.sdc
copy_constraints $::env(VIEWS_SDC) $sdc $patterns
set ::env(SDC_FILE) $sdc
read_constraints
set_propagated_clock [all_clocks]

# Find each port's clock and each clock's reference register from the
# budgets in the mode's constraints
set in [open $::env(VIEWS_SDC)]
set port_clock {}
set reference {}
foreach line [split [read $in] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> _ clock port]} {
    dict set port_clock $port $clock
    if {[regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $line -> pin]} {
      dict set reference $clock $pin
    }
  }
}
close $in

# Time every port from a zero budget without uncertainty, so that the slack
# gives the arc itself: setup as period less slack, hold as minus slack,
# clock-to-output as period less setup slack and as hold slack
set_clock_uncertainty 0 [all_clocks]
foreach name $ports {
  if {![dict exists $port_clock $name]} {
    fail "$name has no budget in $::env(VIEWS_SDC)"
  }
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock [dict get $port_clock $name] $port
  } else {
    set_output_delay 0 -clock [dict get $port_clock $name] $port
  }
}

proc worst_slack_of {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Time each edge of the port's data on its own
set out [open $::env(VIEWS_ARCS) w]
foreach name $ports {
  set port [get_ports $name]
  set period [get_property [get_clocks [dict get $port_clock $name]] period]
  foreach edge {rise fall} {
    if {[get_property $port direction] eq "input"} {
      set setup [worst_slack_of -${edge}_from $port -path_delay max]
      set hold [worst_slack_of -${edge}_from $port -path_delay min]
      set arcs [list setup [expr {$setup eq "" ? "-" : $period - $setup}] \
                     hold [expr {$hold eq "" ? "-" : -$hold}]]
    } else {
      set setup [worst_slack_of -${edge}_to $port -path_delay max]
      set hold [worst_slack_of -${edge}_to $port -path_delay min]
      set arcs [list clock_to_output_max [expr {$setup eq "" ? "-" : $period - $setup}] \
                     clock_to_output_min [expr {$hold eq "" ? "-" : $hold}]]
    }
    foreach {arc value} $arcs {
      puts $out [format "port %s %s_%s %s" $name $arc $edge [expr {$value eq "-" ? "-" : [format %.2f $value]}]]
    }
  }
}
progress "[llength $ports] ports timed"

# Clock arrival at the registers, without derates, SRAMs left out
if {$side eq "flat"} {
  unset_timing_derate
  foreach clock {core_clk ring_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {![dict exists $reference $clock]} {
      fail "no budget of $::env(VIEWS_SDC) names a reference register of $clock"
    }
    set counted [get_property [get_pins [dict get $reference $clock]] arrival_max_rise]
    puts $out [format "clock %s registers %d earliest %.2f mean %.2f latest %.2f reference %.2f" $clock \
      [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] $counted]
    progress [format "%s at %d registers: earliest %.1f, mean %.1f, latest %.1f ps, budgets from %s at %.1f ps" \
      $clock [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] [dict get $reference $clock] $counted]
  }
}
close $out
progress "wrote $::env(VIEWS_ARCS)"
