source flow/common.tcl

read_views
read_libraries
read_def $build/finish/$top.def

# PICTURE
# Cells and macros over the whole die, with the M7 straps and signal wires thinly over them, small enough for the README.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible true

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [um [$die xMax]] [um [$die yMax]]] -width 800 [file normalize $build/finish/layout.png]
exit
