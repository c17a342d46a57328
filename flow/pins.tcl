# Pin placement

source [file join [file dirname [info script]] setup.tcl]
set stage pins
load_stage macros
file mkdir $flow_dir/$stage

# List the ports for the pin script
set port_list $flow_dir/$stage/ports.txt
set out [open $port_list w]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out [$bterm getName]
}
close $out

# Place every port on its edge
set pin_script $flow_dir/$stage/place_pins.tcl
puts [exec python3 $flow_scripts/pins.py --ports $port_list \
  --geometry $flow_dir/floorplan/geometry.json --tcl $pin_script]
source $pin_script

if {![all_pins_placed]} {
  fail "some ports have no pin"
}

save_stage $stage
