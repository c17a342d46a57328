# Reconnection of spare cells

# Find a net by the name of the edits, with its brackets escaped as the
# database may hold them
proc eco_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map [list {[} {\[} {]} {\]}] $name]]
  }
  return $net
}

# Move a pin to another net. The spares and their tie nets are dont_touch,
# which the database enforces, so the flags are lifted for the move and set
# again after it.
proc eco_move {iterm net} {
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set nets [list $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend nets [$iterm getNet]
  }
  set held_nets {}
  foreach other $nets {
    if {[$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend held_nets $other
    }
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach other $held_nets {
    $other setDoNotTouch 1
  }
  $inst setDoNotTouch $held_inst
}

# Apply the edits of a file, one a line:
#   net NAME                create a net
#   connect INST PIN NET    move a pin onto a net
#   detach INST TIE         take the output off its net and tie the inputs
#   padin INST PIN SPARE    put the spare's input A on the net of INST/PIN
# Lines are split on spaces, never read as Tcl lists, because the names hold
# escaped brackets. Returns the names of every net whose pins changed.
proc apply_eco_edits {path} {
  set block [ord::get_db_block]
  set touched {}
  set count 0
  set source [open $path]
  while {[gets $source line] >= 0} {
    set words [split [string trim $line] " "]
    if {![llength $words]} {
      continue
    }
    lassign $words kind name pin_name net_name
    switch -- $kind {
      net {
        if {[$block findNet $name] ne "NULL"} {
          fail "net $name exists already"
        }
        odb::dbNet_create $block $name
      }
      connect {
        set inst [$block findInst $name]
        set net [eco_find_net $block $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
          fail "cannot apply '$line': no such instance or net"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
          fail "no pin $pin_name on $name"
        }
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
        eco_move $iterm $net
        dict set touched [$net getName] 1
      }
      detach {
        set inst [$block findInst $name]
        set tie [eco_find_net $block $pin_name]
        if {$inst eq "NULL" || $tie eq "NULL"} {
          fail "cannot apply '$line': no such instance or net"
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
          }
          # a removed flop keeps its clock, scan enable and chain
          set flop [string match SDF* [[$inst getMaster] getName]]
          if {[$iterm isOutputSignal]} {
            if {!$flop} {
              dict set touched [[$iterm getNet] getName] 1
              eco_move $iterm NULL
            }
            continue
          }
          if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
          }
          dict set touched [[$iterm getNet] getName] 1
          eco_move $iterm $tie
          dict set touched [$tie getName] 1
        }
      }
      padin {
        set inst [$block findInst $name]
        set spare [$block findInst $net_name]
        if {$inst eq "NULL" || $spare eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
          fail "cannot apply '$line': no such instance or pin"
        }
        set net [[$inst findITerm $pin_name] getNet]
        set input [$spare findITerm A]
        if {[$input getNet] ne "NULL"} {
          dict set touched [[$input getNet] getName] 1
        }
        eco_move $input $net
        dict set touched [$net getName] 1
      }
      default {
        fail "cannot read '$line' in $path"
      }
    }
    incr count
  }
  close $source
  puts "eco-metal: $count edits from $path, [dict size $touched] nets touched"
  return [dict keys $touched]
}

# Cells and their places, to hold the base layers to the start
proc base_layers {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc check_base_layers {before} {
  set after [base_layers]
  set faults {}
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name removed"
    } elseif {[dict get $after $name] ne $place} {
      lappend faults "$name changed from $place to [dict get $after $name]"
    }
  }
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      lappend faults "$name added"
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 9] \n]
    fail "[llength $faults] cells added, removed, moved or resized"
  }
  puts "eco-metal: [dict size $after] cells, none added, removed, moved or resized"
}
