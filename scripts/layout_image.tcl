foreach lef [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros over the power grid, without the routing tracks.
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
save_image -resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 1000.0}] $::env(IMAGE_OUT)
