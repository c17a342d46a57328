# Clock tree

source [file join [file dirname [info script]] setup.tcl]
set stage cts
load_stage place {slow fast}
set block [ord::get_db_block]

# Take the SRAMs' clock pins off the clock. Left on, the tree builder gives
# them a macro tree of their own, clocked well ahead of the registers.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set sram_pins $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

# Build both trees. The clock wires are estimated on M5 (set_estimates).
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]

# Whether a clock net reaches the port through tree buffers alone, that
# is, whether no clock gate stands between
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

# Hang each SRAM on the register tree. Its clock pin sits at a corner of
# the macro, often 50 um or more from the nearest register, and a wire from
# a leaf net clocked it 100 to 200 ps late. So a buffer beside the pin is
# fed from the net above the leaf whose register lies nearest, in place of
# the leaf buffer. Only ungated leaves count.
set dbu [$block getDefUnits]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set count 0
dict for {pin net_name} $sram_pins {
  set clock {}
  foreach candidate [all_clocks] {
    if {$net_name in [lmap source [get_property $candidate sources] { get_full_name $source }]} {
      set clock $candidate
    }
  }
  if {$clock eq ""} {
    fail "no clock has its source on $net_name"
  }
  set sinks {}
  foreach clock_pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    dict set sinks [get_full_name [get_cells -of_objects $clock_pin]] 1
  }
  lassign [$pin getAvgXY] found x y
  set nearest {}
  set best 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated $net $net_name]} {
      continue
    }
    foreach load [$net getITerms] {
      if {![dict exists $sinks [[$load getInst] getName]]} {
        continue
      }
      lassign [[$load getInst] getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $inst
        set best $distance
      }
    }
  }
  if {$nearest eq ""} {
    fail "no leaf of the $net_name tree for [[$pin getInst] getName]"
  }

  # Place the buffer outside the macro's halo, beside its clock pin
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$count]
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro [[$pin getInst] getBBox]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  if {$x < ([$macro xMin] + [$macro xMax]) / 2} {
    set buffer_x [expr {[$macro xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro xMax] + $halo}]
  }
  $buffer setLocation $buffer_x [expr {min($y, [$macro yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/clk on %s behind %s, whose nearest register is %.1f um away" \
    [[$pin getInst] getName] [$buffer getName] [$parent getName] [expr {double($best) / $dbu}]]
  incr count
}
global_connect
detailed_placement

# Read the SDC again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing $stage before_repair {slow fast}

# Repair setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
if {[catch {check_placement -verbose -report_file_name $flow_dir/$stage/placement_faults.rpt} message]} {
  fail "the placement is not legal: $message"
}

# Report and save
estimate_parasitics -placement
check_supply_pins
check_constraints
report_timing $stage timing {slow fast}
file delete $flow_dir/$stage/clock.txt
foreach corner {slow fast} {
  report_clock_latency -corner $corner >> $flow_dir/$stage/clock.txt
  report_clock_skew -corner $corner >> $flow_dir/$stage/clock.txt
}
report_cts -out_file $flow_dir/$stage/tree.txt
report_cells $stage
save_stage $stage
