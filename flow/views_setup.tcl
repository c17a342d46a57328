# Shared steps of the view scripts

# Copy an SDC without the commands that match any of the patterns, each
# continued command taken as one line
proc copy_constraints {source target patterns} {
  set in [open $source]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  set kept {}
  set dropped 0
  foreach line [split $text \n] {
    set drop 0
    foreach pattern $patterns {
      if {[regexp -- $pattern $line]} {
        set drop 1
        break
      }
    }
    if {$drop} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  set out [open $target w]
  puts $out "# $source without [join $patterns {, }]"
  puts $out [join $kept \n]
  close $out
  puts "views: $target keeps [llength $kept] lines of $source and drops $dropped"
}

proc corner_tag {corner} {
  return [dict get {slow ss fast ff} $corner]
}
