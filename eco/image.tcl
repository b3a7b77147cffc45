source flow/settings.tcl
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# the ECO's cells over the start cells, in the southeast corner where the
# AHB slave, the settings handshake and the conflict counter lie
set channel [open $build_dir/new_cells.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
foreach name $names {
  gui::highlight_inst $name 1
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Rulers" visible true

set left 196
set bottom 0
add_label -position [list [expr {$left + 2}] 23] -anchor "left center" -size 9 -color white \
  "[llength $names] cells of release 1.1 (highlighted) among release 1.0.1's cells"
gui::add_ruler [expr {$left + 2}] 20 [expr {$left + 12}] 20 ""
add_label -position [list [expr {$left + 13}] 20] -anchor "left center" -size 9 -color white "\u00b5m"
save_image -area [list $left $bottom 243.648 26] -width 800 $report_dir/eco_cells.png
exit
