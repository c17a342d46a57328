# Floorplan

source [file join [file dirname [info script]] setup.tcl]
set stage floorplan
file mkdir $flow_dir/$stage

# Read the netlist
read_physical_libraries
read_libraries
read_verilog $::env(NETLIST)
link_design rru
read_constraints
set_estimates
check_constraints

# Sum the cell area with every flop at its scan twin's size
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set scan_master [[ord::get_db] findMaster [lindex $twin 0]]
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: cells %.1f um2 as scanned, macros %.1f um2" $cell_area $macro_area]

# Size the L
set outline [list python3 $flow_scripts/floorplan.py \
  --cell-area $cell_area --macro-area $macro_area --utilization $::env(CORE_UTILIZATION) \
  --tcl $flow_dir/$stage/geometry.tcl --json $flow_dir/$stage/geometry.json]
if {$::env(FLOORPLAN_BOX) ne ""} {
  lappend outline --box {*}$::env(FLOORPLAN_BOX)
}
puts [exec {*}$outline]
source $flow_dir/$stage/geometry.tcl

initialize_floorplan -die_area $fp_die -core_area $fp_core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Cut the rows back to the L
set keepout_x [expr {round([lindex $fp_keepout 0] * $dbu)}]
set keepout_y [expr {round([lindex $fp_keepout 1] * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_x - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}

# Keep cells and wires out of the notch. On the pin layers the obstruction
# stands 0.096 um back from the L, because the router holds the pins on
# the notch's edges to the wide-metal spacing of 0.072 um against it.
create_blockage -region $fp_keepout
foreach layer {M1 M2 M3 M8 M9} {
  create_obstruction -region $fp_notch -layer $layer
}
lassign $fp_notch notch_x0 notch_y0 notch_x1 notch_y1
foreach layer {M4 M5 M6 M7} {
  create_obstruction -region [list [expr {$notch_x0 + 0.096}] [expr {$notch_y0 + 0.096}] $notch_x1 $notch_y1] \
    -layer $layer
}

save_stage $stage
