# rru synthesis

array set arg {lanes 3 threads 4 top rru hierarchy flat}
foreach {name value} $argv {
  set arg($name) $value
}
foreach name {files libs lefs sdc out reports stages} {
  if {![info exists arg($name)]} {
    error "synth.tcl: argument '$name' is missing"
  }
}
file mkdir $arg(reports)
set_thread_count $arg(threads)

# read the slow corner and the layout views
# The first library sets the units, so the caller lists the standard cells ahead of the macros.
foreach lib $arg(libs) {
  read_liberty $lib
}
foreach lef $arg(lefs) {
  read_lef $lef
}
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Bar the flops that have no scan twin, since every flop but the reset synchronizers' is swapped for SDFH in layout.
# Scan flops and small drive strengths are left to layout, as in the platform's own list.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# keep registers as the RTL names them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n ring_rst_n}

# read the design
set rtl_files {}
set list [open $arg(files)]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend rtl_files $line
  }
}
close $list
read_rtl -top $arg(top) -parameter LANES=$arg(lanes) {*}$rtl_files

# Keep every module only where the cells are to be counted by unit, since borders cost timing.
if {$arg(hierarchy) eq "keep"} {
  set_keep_hierarchy -all
}
link_design

# read the constraints
read_sdc -read_dir /opt/signoff $arg(sdc)

# Keep every clock gate of the RTL, since synthesis would drop one that is always enabled.
set clock_gates [get_cells -quiet *u_icg]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# build
synthesize -stages $arg(stages)

# report
report_results > $arg(reports)/results.txt
report_cell_usage > $arg(reports)/cells.txt
report_estimate > $arg(reports)/estimate.txt
report_checks -path_count 20 > $arg(reports)/paths.txt
report_checks -group_path_count 5 -format end > $arg(reports)/ends.txt
write_register_record $arg(reports)/registers.tsv

write_netlist $arg(out)
