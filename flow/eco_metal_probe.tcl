# Spares and neighbours of a metal-only change

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_libraries slow
read_db $::env(ECO_METAL_START)
read_constraints
set_propagated_clock [all_clocks]
set_estimates
read_spef $::env(ECO_METAL_SPEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(ECO_METAL_PROBE) w]

proc centre {inst} {
  set box [$inst getBBox]
  format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "-" : [$net getName]}
}

# List every spare with its place and whether it is still free. A free gate
# has each input on its group's low net and its output open; a free flop has
# D on that net.
set spares 0
set free 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_([a-z]+)_\d+)_([a-z_]+)\d+$} [$inst getName] -> group kind role]} {
    continue
  }
  set low ${group}_low
  set is_free 1
  set output -
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [net_name $iterm]
    if {[$iterm isOutputSignal]} {
      set output $net
      if {$role ni {flop tiehi tielo} && $net ne "-"} {
        set is_free 0
      }
    } elseif {$role ne "flop" || [[$iterm getMTerm] getName] eq "D"} {
      if {$net ne $low} {
        set is_free 0
      }
    }
  }
  puts $out "spare [$inst getName] [[$inst getMaster] getName] $group $kind $role [centre $inst] $is_free $output"
  incr spares
  incr free $is_free
}
puts "eco-metal probe: $spares spares, $free of them free"

# Place the pins of each net that the change reads or rewires, and give the
# worst setup slack through its driver at SS
set request [open $::env(ECO_METAL_REQUEST)]
set nets 0
while {[gets $request line] >= 0} {
  lassign [split $line " "] kind name pin_name
  if {$kind eq "cell"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no instance $name in the start layout"
    }
    puts $out "cell $name [centre $inst]"
    continue
  }
  if {$kind eq "inst"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      fail "no pin $name/$pin_name in the start layout"
    }
    set pin [get_pins -quiet "$name/$pin_name"]
    set slack [expr {$pin eq "" ? "inf" : [get_property $pin slack_max]}]
    puts $out "inst $name $pin_name [centre $inst] $slack"
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in the start layout"
  }
  set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set slack inf
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set direction [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
    puts $out "pin $name [$inst getName] [[$iterm getMTerm] getName] $direction [centre $inst]"
    if {$direction eq "driver"} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set slack [get_property $pin slack_max]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    puts $out [format "pin %s %s PIN port %.3f %.3f" $name [$bterm getName] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]]
    set port [get_ports -quiet [$bterm getName]]
    if {$port ne "" && [$bterm getIoType] eq "INPUT"} {
      set slack [get_property $port slack_max]
    }
  }
  puts $out "net $name $count $slack"
  incr nets
}
close $request
close $out
puts "eco-metal probe: $nets nets placed"
