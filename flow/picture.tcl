# Picture of a database for the run records, with the clock nets drawn

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
set die [$block getDieArea]
set area [list -2 -2 [expr {[ord::dbu_to_microns [$die xMax]] + 2}] [expr {[ord::dbu_to_microns [$die yMax]] + 2}]]
save_image -area $area -width 2000 $::env(PICTURE).full.png
exec convert $::env(PICTURE).full.png -resize 900x -colors 64 $::env(PICTURE)
file delete $::env(PICTURE).full.png
