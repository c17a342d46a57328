# Timing of one sign-off mode around a metal-only change

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(ECO_METAL_DB)
read_constraints
set_propagated_clock [all_clocks]
set_estimates
set mode [file rootname [file tail $::env(SDC_FILE)]]
set report_file $::env(ECO_METAL_REPORT)
set report_base [regsub {\.txt(\.new)?$} $report_file {}]

# Estimate the wires from placement before routing, else extract them
if {$::env(ECO_METAL_PARASITICS) eq "estimate"} {
  estimate_parasitics -placement
} else {
  set spef $report_base.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# The change: the outputs of every spare it uses and the D pins of its flops
set outputs {}
set data_pins {}
set used 0
foreach list $::env(ECO_METAL_USED) {
  set source [open $list]
  while {[gets $source line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set name [lindex [split $line " "] 0]
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      fail "no spare $name in [file tail $::env(ECO_METAL_DB)]"
    }
    lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
    if {[string match *_flop* $name]} {
      lappend data_pins [get_pins $name/D]
    }
    incr used
  }
  close $source
}
if {!$used} {
  fail "no spare of the change is listed in $::env(ECO_METAL_USED)"
}

proc worst {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -through $::outputs -group_path_count 1]
  if {[llength $::data_pins]} {
    lappend paths {*}[find_timing_paths -path_delay $delay -corner $corner -to $::data_pins -group_path_count 1]
  }
  set best {}
  foreach path $paths {
    if {$best eq "" || [get_property $path slack] < [get_property $best slack]} {
      set best $path
    }
  }
  return $best
}

set out [open $report_file w]
puts $out "mode $mode"
foreach corner {slow fast} {
  set line "corner $corner setup_all [format %.1f [worst_slack -max -corner $corner]]"
  append line " hold_all [format %.1f [worst_slack -min -corner $corner]]"
  foreach delay {max min} check {setup hold} {
    set path [worst $delay $corner]
    if {$path eq ""} {
      append line " ${check}_change inf"
      continue
    }
    append line [format " %s_change %.1f" $check [get_property $path slack]]
    puts $out [format "path %s %s %.1f %s %s" $corner $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $out $line
  puts "eco-metal timing $mode: $line"
}

# Endpoints of the change under the hold margin at FF, with their place and
# their setup slack at SS
set margin $::env(ECO_METAL_HOLD_MARGIN)
set ends {}
set paths [find_timing_paths -path_delay min -corner fast -through $outputs -slack_max $margin \
             -group_path_count 10000 -endpoint_path_count 1]
if {[llength $data_pins]} {
  lappend paths {*}[find_timing_paths -path_delay min -corner fast -to $data_pins -slack_max $margin \
                      -group_path_count 10000 -endpoint_path_count 1]
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach path $paths {
  set end [get_property $path endpoint]
  set name [get_full_name $end]
  if {[dict exists $ends $name]} {
    continue
  }
  dict set ends $name 1
  set setup [find_timing_paths -path_delay max -corner slow -to $end -group_path_count 1]
  set setup_slack [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : "inf"}]
  set iterm [$block findITerm $name]
  lassign {0 0} x y
  if {$iterm ne "NULL"} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  puts $out [format "hold %s %.1f %.3f %.3f %s" $name [get_property $path slack] $x $y $setup_slack]
}
close $out
puts "eco-metal timing $mode: [dict size $ends] endpoints of the change under $margin ps of hold at FF"
report_checks -path_delay min_max -through $outputs -format full_clock_expanded -fields {slew cap} \
  > ${report_base}_paths.txt
