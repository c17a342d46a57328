# Layout figures of one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(REPORT_CORNER)
set def_file $::env(REPORT_DEF)
set spef_file $::env(REPORT_SPEF)
set sdc_file $::env(REPORT_SDC)
set figures_file $::env(REPORT_FIGURES)
set macros {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}

proc progress {text} {
  puts "layout_report $::corner: $text"
  flush stdout
}

set figures [open $figures_file w]
proc figure {name value} {
  puts $::figures "$name $value"
  flush $::figures
}

# read the corner's views and the layout
set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
  dict for {group date} $dates {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_$date.lib*]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
progress "reading $def_file"
read_def $def_file

# count the cells by threshold voltage
# Taps, fill and decap are left out, since they switch nothing.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
figure cells $cells
figure slvt_share [format %.4f [expr {double($slvt) / $cells}]]
progress [format "%d cells, %d of them SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# Take the layout as placed only while the clock port still drives the registers itself.
set clock_loads [llength [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms]]
set tree [expr {$clock_loads <= 64}]
figure clock_tree $tree
progress "core_clk drives $clock_loads pins at its port, [expr {$tree ? {so a tree is built} : {so no tree is built yet}}]"

# read the parasitics and the constraints
if {$spef_file ne ""} {
  progress "reading $spef_file"
  read_spef $spef_file
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  progress "no SPEF given, so the wires are estimated from the placement"
}
set ::clock_tree_built $tree
progress "reading $sdc_file"
read_sdc $sdc_file
if {$tree} {
  set_propagated_clock [all_clocks]
}

# worst slack of the register file group
foreach {delay name} {max setup min hold} {
  set paths [find_timing_paths -path_group regfile -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    progress "regfile: no $name path"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  figure regfile_${name}_ps [format %.1f $slack]
  progress [format "regfile %s slack %.1f ps, to %s" $name $slack [get_full_name [get_property $path endpoint]]]
}

# count the failing setup endpoints by unit, worst first
proc endpoint_unit {name} {
  if {[regexp {^(u_search\.(g_lane\[\d+\]\.u_lane|u_interp|u_regfile))\.} $name match unit]} {
    return $unit
  }
  if {[regexp {^(u_\w+)\.} $name match unit]} {
    return $unit
  }
  return port
}

set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
set units {}
set total 0.0
foreach path $failing {
  set slack [get_property $path slack]
  set total [expr {$total + $slack}]
  set unit [endpoint_unit [get_full_name [get_property $path endpoint]]]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  dict set units $unit [lreplace [dict get $units $unit] 0 0 [expr {[lindex [dict get $units $unit] 0] + 1}]]
}
figure failing_setup_endpoints [llength $failing]
figure failing_setup_tns_ps [format %.1f $total]
set ends [open [file rootname $figures_file]_failing.txt w]
dict for {unit entry} $units {
  lassign $entry count worst start end
  puts $ends [format "%-28s %5d %8.1f ps  %s -> %s" $unit $count $worst $start $end]
}
close $ends
progress [format "%d failing setup endpoints, total %.1f ps, by unit in %s" [llength $failing] $total \
  [file rootname $figures_file]_failing.txt]

# insertion delay and skew of core_clk at the registers, derates off, SRAMs aside
# The derates part early from late arrivals by 10% of the tree, which the timing budget carries apart from skew.
if {$tree} {
  unset_timing_derate
  set earliest {}
  set latest {}
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  figure clock_registers $count
  figure clock_insertion_ps [format %.1f [lindex $latest 0]]
  figure clock_mean_ps [format %.1f [expr {$sum / $count}]]
  figure clock_skew_ps [format %.1f $skew]
  progress [format "core_clk at %d registers: earliest %.1f ps (%s), latest %.1f ps (%s), mean %.1f ps, skew %.1f ps" \
    $count {*}$earliest {*}$latest [expr {$sum / $count}] $skew]
}

close $figures
progress "wrote $figures_file"
