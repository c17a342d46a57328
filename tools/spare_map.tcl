# Cone onto the spare types

foreach {name value} $argv {
  set arg($name) $value
}
foreach name {libs in out cells} {
  if {![info exists arg($name)]} {
    error "spare_map.tcl: argument '$name' is missing"
  }
}

foreach lib $arg(libs) {
  read_liberty $lib
}
read_rtl -top eco_cone $arg(in)
link_design

# Leave the ports unbuffered and every constant on a tie cell, which the stage
# replaces with a spare group's tie net
set_port_buffer -none
set_tie_cells -per_port -high [list [get_full_name [get_lib_cells */TIEHIx1_*]] H] \
  -low [list [get_full_name [get_lib_cells */TIELOx1_*]] L]

synthesize -goal area
report_cell_usage
write_netlist $arg(out)
