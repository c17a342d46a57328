# Scan stitching

source [file join [file dirname [info script]] setup.tcl]
set stage stitch
load_stage global
file mkdir $flow_dir/$stage

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Sort the scan flops by clock and edge
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] $inst
  }
}
set domain {}
set edge {}
foreach clock [list $::env(SCAN_CLOCK) $::env(SCAN_RING_CLOCK)] {
  foreach clock_edge {rise fall} {
    foreach cell [all_registers -${clock_edge}_clock [get_clocks $clock] -edge_triggered] {
      set name [[sta::sta_to_db_inst $cell] getName]
      if {![dict exists $scan_flops $name]} {
        continue
      }
      if {[dict exists $domain $name]} {
        fail "$name is clocked by both [dict get $domain $name] and $clock"
      }
      dict set domain $name $clock
      dict set edge $name $clock_edge
    }
  }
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

# List the flops for the chain script, marking each that samples another
# clock's register directly, the first stage of a synchronizer
set flop_list $flow_dir/$stage/flops.csv
set out [open $flop_list w]
puts $out "name,x,y,domain,edge,crossing"
dict for {name inst} $scan_flops {
  if {![dict exists $domain $name]} {
    fail "$name is clocked by neither $::env(SCAN_CLOCK) nor $::env(SCAN_RING_CLOCK)"
  }
  set crossing 0
  set driver [source_instance [[$inst findITerm D] getNet]]
  if {$driver ne "NULL" && [dict exists $domain [$driver getName]]} {
    set crossing [expr {[dict get $domain [$driver getName]] ne [dict get $domain $name]}]
  }
  set box [$inst getBBox]
  puts $out [format "%s,%.3f,%.3f,%s,%s,%d" $name \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [dict get $domain $name] [dict get $edge $name] $crossing]
}
close $out

set chain_list $flow_dir/$stage/chains.txt
if {[catch {exec python3 $flow_scripts/scan.py --flops $flop_list --chains $chain_list \
               --core-domain $::env(SCAN_CLOCK) --ring-domain $::env(SCAN_RING_CLOCK) \
               --core-chains $::env(SCAN_CHAINS)} plan]} {
  puts $plan
  fail "no chain plan"
}
puts $plan

# Put a buffer at a port, placed just inside the die beside its pin
proc port_buffer {bterm name input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + 540}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove what drove a port that the RTL tied low
proc clear_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs [lmap input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      $input getNet
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        clear_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# Release the scan ports' nets, which the port buffers' hold covers, for rewiring
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 0
  }
}

# Chain each list from scan_in to scan_out, QN to SI
set chains [open $chain_list]
while {[gets $chains line] >= 0} {
  set index [lindex $line 0]
  set names [lrange $line 1 end]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "no scan port for chain $index"
  }

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set previous [odb::dbNet_create $block scan_in_$index]
  port_buffer $scan_in scan_in_buffer_$index $in_net $previous

  foreach name $names {
    set flop [dict get $scan_flops $name]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set out_net [$scan_out getNet]
  clear_driver $out_net
  port_buffer $scan_out scan_out_buffer_$index $previous $out_net
}
close $chains

# Check that no SI still takes its own flop's output
dict for {name flop} $scan_flops {
  if {[[$flop findITerm SI] getNet] eq [[$flop findITerm QN] getNet]} {
    fail "$name is in no chain"
  }
}

# Buffer the new chain nets
estimate_parasitics -placement
hold_port_buffers
repair_design
global_connect

check_supply_pins
check_constraints
report_setup $stage
save_stage $stage
