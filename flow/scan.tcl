# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
set stage scan
load_stage taps

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  fail "the netlist has no scan_en net"
}

# Replace every flop that has a scan twin, keeping its name and nets.
# A Q flop becomes a QN flop with an inverter behind QN, so the register
# keeps its polarity for equivalence and its output keeps the function. Flops with an
# asynchronous reset (the reset synchronizers) have no twin and stay.
# Each SI takes its own flop's QN until the chains are stitched after
# placement: no data pin floats, and placement sees no new pull.
set swapped {}
set inverted 0
set flops [lmap inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] eq ""} continue
  set inst
}]
foreach inst $flops {
  set name [$inst getName]
  lassign [scan_twin [[$inst getMaster] getName]] twin flips
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    fail "no master $twin for $name"
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm [expr {$flips ? "Q" : "QN"}]] getNet]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $master $name]
  if {$region ne "NULL"} {
    $region addInst $scan
  }
  foreach {pin net} [list CLK $clock D $data SE $scan_enable] {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  if {$flips} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] ${name}_scan_inv]
    if {$region ne "NULL"} {
      $region addInst $inverter
    }
    if {$output ne "NULL"} {
      [$inverter findITerm Y] connect $output
    }
    set output [odb::dbNet_create $block ${name}_scan_qn]
    [$inverter findITerm A] connect $output
    incr inverted
  }
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_q]
  }
  [$scan findITerm QN] connect $output
  [$scan findITerm SI] connect $output
  dict incr swapped $twin
}
global_connect
check_supply_pins

# Report the swap and what stays out of the chains
dict for {master count} $swapped {
  puts [format "scan: %6d %s" $count $master]
}
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]]} {
    incr kept
  }
}
puts "scan: [llength $flops] flops swapped, $inverted behind an inverter, $kept sequential cells kept"

check_constraints
save_stage $stage
