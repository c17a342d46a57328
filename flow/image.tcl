# Picture of the final layout

source [file join [file dirname [info script]] setup.tcl]
read_physical_libraries
read_def $::env(IMAGE_DEF)

# Frame the die, at 0.2 um a pixel
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -resolution 0.2 $::env(IMAGE_PNG)
puts "image: wrote $::env(IMAGE_PNG)"
