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

# Window buffer under the inner corner, pins west. Both halves of the
# reference stream come down to its write pins on the corner's west side,
# the upper half from the notch's west edge and the lower half from a band
# of registers between the buffer and the notch's lower edge.
set band 12.0
set pin_channel 6.0
set place(u_win) [list [grid_x_up [expr {$notch_x + $pin_channel}]] \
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

# Guide cells into a region during the first placement pass
proc guide_region {name boxes insts} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  if {![llength $insts]} {
    fail "the guide $name has no cells"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap v $box { expr {round($v * $dbu)} }]
  }
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "guide %s: %d cells in %s" $name [llength $insts] \
    [join [lmap box $boxes { format "{%.1f %.1f %.1f %.1f}" {*}$box }] " and "]]
}

if {$::env(PLACEMENT_GUIDE)} {
  # Sort the guided cells: the lanes and register file, and the two halves
  # of the reference beat registers. Struct bits 145 to 272 of those hold
  # ref_tdata[255:128].
  set lane_cells {}
  set upper {}
  set lower {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_win_in\.(spare|head)\\?\[(\d+)\\?\]} $name -> register index]} {
      if {$index >= 145} {
        lappend upper $inst
      } else {
        lappend lower $inst
      }
      continue
    }
    foreach pattern $::env(GUIDE_CELLS) {
      if {[string match $pattern $name]} {
        lappend lane_cells $inst
        break
      }
    }
  }
  if {[llength $upper] != 256 || [llength $lower] != 290} {
    fail "expected 256 and 290 beat register bits, found [llength $upper] and [llength $lower]"
  }

  # Put the register file and the lanes west of the window buffer and under it
  lassign $place(u_cur) cur_x cur_y
  lassign $place(u_win) win_x win_y
  set west_x [expr {$cur_x + $width(u_cur) + 2 * $halo}]
  set under [list $west_x $core_y0 $core_x1 [expr {$win_y - 2 * $halo}]]
  set beside [list $west_x [expr {$win_y - 2 * $halo}] [expr {$win_x - 2 * $halo}] $notch_y]
  guide_region lane_guide [list $under $beside] $lane_cells

  # Keep each half's beat registers at its own edge of the notch
  set edge_depth 12.0
  set west_band [list [expr {$notch_x - $fp_inset - $edge_depth}] [expr {$notch_y - $fp_inset}] \
    [expr {$notch_x - $fp_inset}] [expr {$notch_y + 60.0}]]
  set south_band [list [expr {$notch_x - $fp_inset}] [expr {$win_y + $height(u_win) + 2 * $halo}] \
    [expr {$notch_x + 70.0}] [expr {$notch_y - $fp_inset}]]
  guide_region reference_west [list $west_band] $upper
  guide_region reference_south [list $south_band] $lower
}

save_stage $stage
