# Abstract of the routed block

source [file join [file dirname [info script]] setup.tcl]
read_db [stage_file final odb]

# Close every layer in use over the whole box. The pins come out exactly as
# placed, and lef.py then cuts the obstructions back to the L.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)
puts "views: wrote $::env(VIEWS_ABSTRACT)"
