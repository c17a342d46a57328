# Global placement

source [file join [file dirname [info script]] setup.tcl]
set stage global
load_stage spares
set block [ord::get_db_block]

# Place once with the guides, then release the lane guide and refine. While
# a large region is defined the placer lets some other cells into the notch,
# and the second pass pulls them out with the guided cells left near their
# places. The reference registers' bands stay, so that neither half drifts
# round the inner corner.
set place_options [list -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)]
global_placement {*}$place_options
foreach region [$block getRegions] {
  if {[$region getName] ne "lane_guide"} {
    continue
  }
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
global_placement -incremental {*}$place_options

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
hold_port_buffers
repair_design
global_connect

check_macros
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_constraints
report_setup $stage
report_cells $stage
save_stage $stage
