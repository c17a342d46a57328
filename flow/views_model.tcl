# Timing model of one corner

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_scripts views_setup.tcl]
set corner $::env(VIEWS_CORNER)
set tag [corner_tag $corner]

# Load this corner alone. With both loaded, the fast model takes the slow
# corner's clock-to-output, which hides hold misses at the top.
set ::clock_tree_built 1
read_libraries $corner
read_db [stage_file final odb]
read_spef [stage_file final spef]

# Drop the driving cells, since the model writer counts the clock port's
# driver into every arc
set sdc $::env(VIEWS_WORK)/[file rootname [file tail $::env(VIEWS_SDC)]]_$tag.sdc
copy_constraints $::env(VIEWS_SDC) $sdc {^set_driving_cell}
set ::env(SDC_FILE) $sdc
read_constraints
set_propagated_clock [all_clocks]

# Name the library after the file (rru_ss, rru_1200_ff). Every grade keeps
# the cell rru, which the netlist's module is.
write_timing_model -library_name [file rootname [file tail $::env(VIEWS_LIB)]] -cell_name rru $::env(VIEWS_LIB)
puts "views: wrote $::env(VIEWS_LIB)"
