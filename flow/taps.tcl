# Tap cells

source [file join [file dirname [info script]] setup.tcl]
set stage taps
load_stage power

tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(ROW_MIN_WIDTH)
global_connect
check_supply_pins

# Hold every site within reach of a tap in its own row. The kit allows
# 30 um, and short rows beside macros are the ones that lose their taps.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {30 * $dbu}]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set centres [lsort -integer [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}]]
  set covered [expr {[llength $centres] > 0}]
  if {$covered} {
    set gaps [list [expr {[lindex $centres 0] - [$box xMin]}] [expr {[$box xMax] - [lindex $centres end]}]]
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      lappend gaps [expr {($right - $left) / 2}]
    }
    set covered [expr {[tcl::mathfunc::max {*}$gaps] <= $reach}]
  }
  if {!$covered} {
    if {$bare < 10} {
      puts "  row [$row getName] at ([expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]) lacks taps"
    }
    incr bare
  }
}
puts "taps: [tcl::mathop::+ 0 {*}[lmap {y xs} $taps {llength $xs}]] in [llength [$block getRows]] rows"
if {$bare} {
  fail "$bare rows have sites out of reach of a tap"
}

save_stage $stage
