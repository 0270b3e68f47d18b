read_db $::env(FLOW_BUILD)/6_detail_place.odb

# cells, macros with their names, and the soft blockages over the channels; the supply grid would hide them
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Blockages/*" visible true
set die [[ord::get_db_block] getDieArea]
save_image -width 1800 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  [file normalize $::env(FLOW_BUILD)/6_detail_place.png]
