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

# Build both trees. The clock wires are estimated on M5 (set_estimates). Levels are balanced
# across the clock gates, since a gated group otherwise sits three buffers below the ungated
# leaves and its flops are clocked about 30 ps late, which cost the port registers hold buffers.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -balance_levels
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

  # Place the buffer outside the macro's halo, beside its clock pin. It is
  # fed SRAM_CLOCK_LEVELS further levels up, since the SRAMs' inputs need
  # 50 ps of hold and a clock at the registers' own arrival cost two buffers
  # an input.
  set parent [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set parent [[[$iterm getInst] findITerm A] getNet]
        break
      }
    }
  }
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

# Clock the gates of the input-port registers from the tree point that
# brings their registers PORT_GATE_LEAD ps ahead of the mean arrival. Data
# from the pins counts from the mean with no minimum delay, so a port
# register clocked after the mean costs hold buffers, and one clocked far
# ahead of it widens the skew and the port budgets. A fixed move of one level
# fails where the tree builder has put a gate on a buffer of its own below a
# leaf: one slot gate then landed a level higher than the other and its
# registers 49 ps ahead of the mean. So each gate tries its own net and the
# nets up to PORT_GATE_MAX_LEVELS above it, each directly and through a
# buffer of its own (PORT_GATE_BUFFER), and keeps the one whose registers'
# mean arrival at the slow corner lies nearest the aim.

# find the registers below a gate, through its tree buffers
proc gated_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend registers {*}[gated_registers [[$inst findITerm Y] getNet]]
    } else {
      lappend registers $inst
    }
  }
  return $registers
}

# map each register to its clock pin and take the mean arrival
set clock_pins {}
foreach clock_pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set inst [sta::sta_to_db_inst [$clock_pin instance]]
  if {![[$inst getMaster] isBlock]} {
    dict set clock_pins $inst $clock_pin
  }
}

proc mean_arrival {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [get_property [dict get $::clock_pins $inst] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $insts]}]
}

estimate_parasitics -placement
set clock_mean [mean_arrival [dict keys $clock_pins]]
set aim [expr {$clock_mean - $::env(PORT_GATE_LEAD)}]
puts [format "cts: mean register arrival %.1f ps, port registers aimed at %.1f ps" $clock_mean $aim]

set buffer_master [[ord::get_db] findMaster $::env(PORT_GATE_BUFFER)]
set count 0
foreach name $::env(PORT_GATES) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    fail "no clock gate $name"
  }
  set pin [$gate findITerm CLK]
  set leaf_net [$pin getNet]
  set registers [gated_registers [[$gate findITerm GCLK] getNet]]
  if {[llength $registers] == 0} {
    fail "$name clocks no register"
  }

  # list the tree nets above the gate
  set nets [list $leaf_net]
  set net $leaf_net
  for {set level 0} {$level < $::env(PORT_GATE_MAX_LEVELS)} {incr level} {
    set driver [tree_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend nets $net
  }

  # a buffer of the gate's own, beside it, for the buffered tries
  set buffer [odb::dbInst_create $block $buffer_master port_gate_buffer_$count]
  set buffered [odb::dbNet_create $block port_gate_clock_$count]
  $buffered setSigType CLOCK
  [$buffer findITerm Y] connect $buffered
  lassign [$gate getLocation] gate_x gate_y
  $buffer setLocation $gate_x $gate_y
  $buffer setPlacementStatus PLACED

  # time each try at the slow corner
  set best {}
  foreach net $nets {
    foreach through_buffer {0 1} {
      $pin disconnect
      if {$through_buffer} {
        [$buffer findITerm A] connect $net
        $pin connect $buffered
      } else {
        $pin connect $net
      }
      estimate_parasitics -placement
      set arrival [mean_arrival $registers]
      [$buffer findITerm A] disconnect
      set miss [expr {abs($arrival - $aim)}]
      puts [format "cts: %s on %s%s: %.1f ps" $name [$net getName] [expr {$through_buffer ? " through a buffer" : ""}] \
        $arrival]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net $through_buffer $arrival]
      }
    }
  }

  # keep the best try
  lassign $best miss net through_buffer arrival
  $pin disconnect
  if {$through_buffer} {
    [$buffer findITerm A] connect $net
    $pin connect $buffered
    incr count
    set how "through [$buffer getName]"
  } else {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffered
    $pin connect $net
    set how directly
  }
  if {$net eq $leaf_net && !$through_buffer} {
    set move "stays on [$net getName]"
  } else {
    set move "moved from [$leaf_net getName] to [$net getName] $how"
  }
  puts [format "cts: %s %s, its %d registers at %.1f ps" $name $move [llength $registers] $arrival]

  # remove a leaf buffer that no longer drives anything
  if {$net ne $leaf_net && [llength [$leaf_net getITerms]] == 1} {
    set driver [tree_driver $leaf_net]
    puts "cts: [$driver getName] drives nothing now and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf_net
  }
}

# Re-stitch the core chains by clock leaf, the net on the CLK pins. A scan
# hop between two leaves sees their skew and often takes hold buffers, while
# one within a leaf rarely does. The ring chain and the port buffers stay.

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
      lappend loads [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}

# Trace every chain from scan_in to scan_out: a dict of flop lists
proc trace_chains {count} {
  set block [ord::get_db_block]
  set chains {}
  set seen {}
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
        if {$load ne "scan_out\[$index\]"} {
          fail "chain $index ends on $load"
        }
        break
      }
      if {[dict exists $seen [$load getName]]} {
        fail "chain $index reaches [$load getName] a second time"
      }
      dict set seen [$load getName] $index
      lappend flops $load
      set net [[$load findITerm QN] getNet]
    }
    dict set chains $index $flops
  }
  return $chains
}

# Count the neighbours in a chain whose CLK pins sit on different nets
proc leaf_hops {flops} {
  set hops 0
  set previous {}
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops
    }
    set previous $leaf
  }
  return $hops
}

# Find the driver of a net, looking through buffers and inverters
proc source_instance {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

set core_chains $::env(SCAN_CHAINS)
set chains [trace_chains [expr {$core_chains + 1}]]
set ring_flops {}
foreach flop [dict get $chains $core_chains] {
  dict set ring_flops [$flop getName] 1
}
set hops_before 0
for {set index 0} {$index < $core_chains} {incr index} {
  incr hops_before [leaf_hops [dict get $chains $index]]
}

# List the core flops with their leaves for the chain script, marking each
# that samples a ring register directly, the first stage of a synchronizer
set falling {}
foreach cell [all_registers -fall_clock [get_clocks $::env(SCAN_CLOCK)] -edge_triggered] {
  dict set falling [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set flop_list $flow_dir/$stage/flops.csv
set out [open $flop_list w]
puts $out "name,x,y,domain,edge,crossing,leaf"
for {set index 0} {$index < $core_chains} {incr index} {
  foreach flop [dict get $chains $index] {
    set name [$flop getName]
    dict set core_flops $name $flop
    set driver [source_instance [[$flop findITerm D] getNet]]
    set crossing [expr {$driver ne "NULL" && [dict exists $ring_flops [$driver getName]]}]
    set box [$flop getBBox]
    puts $out [format "%s,%.3f,%.3f,%s,%s,%d,%s" $name \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      $::env(SCAN_CLOCK) [expr {[dict exists $falling $name] ? "fall" : "rise"}] $crossing \
      [[[$flop findITerm CLK] getNet] getName]]
  }
}
close $out

set chain_list $flow_dir/$stage/chains.txt
if {[catch {exec python3 $flow_scripts/scan.py --flops $flop_list --chains $chain_list --by-leaf \
               --core-domain $::env(SCAN_CLOCK) --core-chains $core_chains} plan]} {
  puts $plan
  fail "no chain plan by leaf"
}
puts $plan

# Find each chain's port buffers, the lone cell on each scan port's net
set in_buffers {}
set out_buffers {}
for {set index 0} {$index < $core_chains} {incr index} {
  set in_pins [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms]
  set out_pins [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms]
  if {[llength $in_pins] != 1 || [llength $out_pins] != 1} {
    fail "chain $index has no lone buffer at each scan port"
  }
  dict set in_buffers $index [[lindex $in_pins 0] getInst]
  dict set out_buffers $index [[lindex $out_pins 0] getInst]
}

# Remove a buffer or inverter that drives nothing, and so on back up its input
proc prune {net_name keep} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "NULL" || [dict exists $keep [$driver getName]]
      || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    prune [$input getName] $keep
  }
}

# Take the core chains apart and drop the buffers that served them alone
set old_nets {}
dict for {name flop} $core_flops {
  set si [$flop findITerm SI]
  dict set old_nets [[$si getNet] getName] 1
  $si disconnect
}
dict for {index buffer} $out_buffers {
  set input [$buffer findITerm A]
  dict set old_nets [[$input getNet] getName] 1
  $input disconnect
}
set keep {}
foreach buffer [concat [dict values $in_buffers] [dict values $out_buffers]] {
  dict set keep [$buffer getName] 1
}
set cells_before [llength [$block getInsts]]
foreach net_name [dict keys $old_nets] {
  prune $net_name $keep
}
puts "cts: [expr {$cells_before - [llength [$block getInsts]]}] chain buffers and inverters removed"

# Chain each list from its scan_in buffer to its scan_out buffer, QN to SI
set chain_file [open $chain_list]
while {[gets $chain_file line] >= 0} {
  set index [lindex $line 0]
  set previous [[[dict get $in_buffers $index] findITerm Y] getNet]
  foreach name [lrange $line 1 end] {
    set flop [dict get $core_flops $name]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [[dict get $out_buffers $index] findITerm A] connect $previous
}
close $chain_file

# Trace the new chains and count their hops
set chains [trace_chains [expr {$core_chains + 1}]]
set hops_after 0
set chained 0
for {set index 0} {$index < $core_chains} {incr index} {
  incr hops_after [leaf_hops [dict get $chains $index]]
  incr chained [llength [dict get $chains $index]]
}
if {$chained != [dict size $core_flops]} {
  fail "the core chains hold $chained flops, not [dict size $core_flops]"
}
puts "cts: $hops_before hops between clock leaves in the core chains before the reorder, $hops_after after"

# Buffer the new chain nets
estimate_parasitics -placement
repair_design
global_connect
detailed_placement

# Read the SDC again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing $stage before_repair {slow fast}

# Repair setup, then hold at both corners, the data inputs first on their own nets
repair_timing -setup
if {$::env(CTS_HOLD_REPAIR)} {
  pad_port_inputs $::env(PORT_HOLD_PORTS) $::env(HOLD_MARGIN) $::env(PORT_HOLD_GUARD) $::env(PORT_HOLD_ROUNDS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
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
