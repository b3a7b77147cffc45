source flow/settings.tcl
set_thread_count $backend_threads

define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner ff $lib
}
# a release with a fix stage finishes from its result
read_db $build_dir/[expr {[flow_setting FLOW_FIX_CLOCK_SLEW {}] ne "" ? "5_5_fix" : "5_4_eco"}].odb

# fill: plain fillers only, since decaps added over finished wiring can
# break M1 spacing to it
filler_placement $fill_cells
check_placement -verbose

# global_connect skips dont_touch cells, which the stall tree's are
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "finish: supplies joined on [llength $held] dont_touch cells"

# the database and DEF go out before extraction, which drops the router's
# patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# timing on extracted parasitics; the kit has one rule set, read for both
# corners
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner ss $build_dir/6_final.spef
read_spef -corner ff $build_dir/6_final.spef

foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts [format "final %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
report_checks -path_delay max -scenes ss -group_path_count 5 > $report_dir/final_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_clock_skew > $report_dir/final_skew.rpt
report_clock_latency > $report_dir/final_latency.rpt
report_design_area
report_cell_usage

# layout pictures
proc save_layout {directory} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.2 $directory/final_layout.png
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution 0.2 $directory/final_routing.png
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -resolution 0.2 $directory/final_clock.png
}
gui::show "save_layout $report_dir" false
