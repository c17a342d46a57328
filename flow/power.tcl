# Power grid

source [file join [file dirname [info script]] setup.tcl]
set stage power
load_stage pins

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails with M9 straps as block pins. The M2 to M9 vias stack through M3
# to M8. M8 stays off the rows: pdngen counts a rail under an M8 strap as
# blocked and stops on the unrepaired channel.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M9 -width 0.4 -spacing 2.3 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core_grid -layers {M1 M2}

# Space the cuts for V6 and V8, which pdngen packs too closely for the kit's rules
add_pdn_connect -grid core_grid -layers {M2 M9} -cut_pitch 0.114

# Reach the SRAMs' M4 supply pins through M5 and M8 straps over each macro.
# The M8 straps join only the M9 straps over the macro itself, not those in
# its halo, so the M9 pitch of 5.4 um puts straps of both nets over the
# narrowest SRAM (8.36 um). At 10.8 um the two fakeram7_256x32 met VSS in
# the halo alone, and their VSS hung on one M8 strap and the thin M5 straps.
define_pdn_grid -name sram_grid -macro -cells $macro_masters -voltage_domains CORE \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.24 -pitch 2.16 -offset 0.6
# Keep the M8 straps at 0.544 um. The stacked vias from M5 take the strap's
# width into their M6 pads, and the kit allows M6 no wider than 0.64 um.
add_pdn_stripe -grid sram_grid -layer M8 -width 0.544 -spacing 0.8 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid sram_grid -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $flow_dir/$stage/failed_vias.rpt

# Check both nets and every supply pin
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning -error_file $flow_dir/$stage/grid_$net.rpt]} {
    fail "the $net grid is not connected"
  }
}
check_supply_pins

save_stage $stage
