# Layout picture

read_db $::env(LAYOUT_ODB)

# Show the cell density, the macros and the pins without the power grid
# Cells are narrower than a pixel at this scale, so their density is drawn.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save the whole die
set die [[ord::get_db_block] getDieArea]
set area [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $coordinate}]
save_image -area $area -width 1000 $::env(LAYOUT_IMAGE)
exit
