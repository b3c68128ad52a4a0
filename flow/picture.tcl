set database $::env(RESULTS_DIR)/[expr { [info exists ::env(FXI_DATABASE)] ? $::env(FXI_DATABASE) : "3_place.odb" }]
if { ![file exists $database] } {
  puts "ERROR: $database is missing"
  exit 1
}
read_db $database
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if { ![info exists ::env(FXI_PICTURE_ROUTING)] || !$::env(FXI_PICTURE_ROUTING) } {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
if { [info exists ::env(FXI_PICTURE_SPARES)] && $::env(FXI_PICTURE_SPARES) } {
  select -type Inst -name spare_* -highlight 0
}
save_image -area $area -resolution 0.15 $::env(FXI_PICTURE)
if { ![file exists $::env(FXI_PICTURE)] } {
  puts "ERROR: no picture written"
  exit 1
}
exit
