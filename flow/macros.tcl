# Macro placement

source [file join [file dirname [info script]] setup.tcl]
set stage macros
load_stage floorplan
source $flow_dir/floorplan/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign $fp_core core_x0 core_y0 core_x1 core_y1
lassign $fp_notch notch_x notch_y
set halo $::env(MACRO_HALO)

# Round down to the grid shared by rows and M4 tracks (y) and by sites and tracks (x)
proc grid_x {x} { expr {floor($x / 0.432 + 1e-6) * 0.432} }
proc grid_y {y} { expr {floor($y / 2.16 + 1e-6) * 2.16} }
proc grid_x_up {x} { expr {ceil($x / 0.432 - 1e-6) * 0.432} }

# Find the macros by master, then by the instance that wraps them
set roles {
  u_src_vec   fakeram_256x128
  u_row_a     fakeram_256x128
  u_row_b     fakeram_256x128
  u_src_mode0 fakeram7_256x32
  u_src_mode1 fakeram7_256x32
  u_win       fakeram7_64x256
  u_cur       fakeram7_64x256
}
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else { continue } }]
if {[llength $macros] != [dict size $roles]} {
  fail "expected [dict size $roles] macros, found [llength $macros]"
}
foreach {role master} $roles {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\\.)$role\\." [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one $master under $role, found [llength $found]"
  }
  set sram($role) [lindex $found 0]
  set master_object [[lindex $found 0] getMaster]
  set width($role) [expr {double([$master_object getWidth]) / $dbu}]
  set height($role) [expr {double([$master_object getHeight]) / $dbu}]
}

# Side-information memories in facing pairs along the top of the west arm.
# MY turns the pins east, so each pair faces across a logic channel.
set channel 12.0
set west_channel 8.0
set top [expr {$core_y1}]
set x [grid_x [expr {$core_x0 + $west_channel}]]
set place(u_src_vec) [list $x [grid_y [expr {$top - $height(u_src_vec)}]] MY]
set x [grid_x [expr {$x + $width(u_src_vec) + $channel}]]
set mode0_y [grid_y [expr {$top - $height(u_src_mode0)}]]
set place(u_src_mode0) [list $x $mode0_y R0]
set place(u_src_mode1) [list $x [grid_y [expr {$mode0_y - 2 * $halo - $height(u_src_mode1)}]] R0]
set x [grid_x_up [expr {$x + $width(u_src_mode0) + 2 * $halo}]]
set place(u_row_a) [list $x [grid_y [expr {$top - $height(u_row_a)}]] MY]
set x [grid_x [expr {$x + $width(u_row_a) + $channel}]]
set place(u_row_b) [list $x [grid_y [expr {$top - $height(u_row_b)}]] R0]

# Window buffer flush east under the notch, pins west, with a band for
# the reference registers between it and the notch's lower edge.
set band 12.0
set place(u_win) [list [grid_x [expr {$core_x1 - $width(u_win)}]] \
  [grid_y [expr {$notch_y - $band - $height(u_win)}]] R0]

# Current-macroblock buffer east of the west arm, pins east to the lanes.
# It stays clear of the output-row channel, which opens to the south.
set cur_x [grid_x_up [expr {[lindex $place(u_row_b) 0] + $width(u_row_b) + 2 * $halo + 6.0}]]
set place(u_cur) [list $cur_x [grid_y [expr {$notch_y - 6.0 - $height(u_cur)}]] MY]

foreach role [dict keys $roles] {
  lassign $place($role) x y orient
  place_macro -macro_name [$sram($role) getName] -location [list $x $y] -orientation $orient -exact
  $sram($role) setPlacementStatus FIRM
}

foreach role [dict keys $roles] {
  set inst $sram($role)
  puts [format "macro %-24s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}] [$inst getOrient]]
}
check_macros

# Clear rows under and around the macros
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)

# Guide the register file and the lanes to the elbow
if {$::env(PLACEMENT_GUIDE)} {
  lassign $place(u_cur) cur_x cur_y
  set lower [list [expr {$cur_x + $width(u_cur) + 2 * $halo}] $core_y0 \
    [expr {[lindex $place(u_win) 0] - 2 * $halo}] $notch_y]
  set upper [list [expr {$notch_x - 30.0}] [expr {$notch_y - 2 * $halo}] $notch_x \
    [expr {min($notch_y + 30.0, $core_y1)}]]
  set region [odb::dbRegion_create $block lane_guide]
  $region setRegionType INCLUSIVE
  foreach box [list $lower $upper] {
    odb::dbBox_create $region {*}[lmap v $box { expr {round($v * $dbu)} }]
  }
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $::env(GUIDE_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "guide: %d cells in {%.1f %.1f %.1f %.1f} and {%.1f %.1f %.1f %.1f}" $members {*}$lower {*}$upper]
  if {!$members} {
    fail "the placement guide matches no cells ($::env(GUIDE_CELLS))"
  }
}

save_stage $stage
