source flow/settings.tcl
source flow/scan.tcl
source flow/stall.tcl
set_thread_count $threads

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/2_floorplan.odb
read_sdc $func_sdc

# scan_en is left free while placing, so that repair buffers its net; under
# case analysis the resizer takes it for a constant and leaves one buffer
# driving every scan flop
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use $slvt_cells]
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set block [ord::get_db_block]

# scan flops in place of the plain ones
puts "scan: [scan_replace_flops] flops replaced"

buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_L

# one timing pass at 30% overflow, because each pass rebuffers every driver
# for its estimate; the resizer's changes of that pass are kept
global_placement -timing_driven -routability_driven -density 0.60 \
  -timing_driven_net_reweight_overflow {30}

# scan chains by location
set lengths [scan_stitch $scan_chains]
puts "scan: chains of [join $lengths {, }] flops"
foreach chain [lsearch -all $lengths *] {
  insert_buffer -net "scan_in\[$chain\]" -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L

# stall tree, kept as planned through repair
lassign [stall_tree 8] stall_sinks stall_buffers stall_levels
puts "stall: $stall_sinks sinks, $stall_buffers buffers in $stall_levels levels"
set_dont_touch [get_cells stall_*]
set_dont_touch [get_nets stall_*]

# spare cells for metal-only fixes, out of the chains and the clock tree
if {$spare_pitch ne ""} {
  source flow/spares.tcl
  place_spares $spare_pitch
}

# the root net from the port buffer too, for this repair only; with the
# SLVT cells loaded the repair buffered it, which a dont_touch leaf stops
# with RSZ-3006. Later repairs stop on a dont_touch net (ODB-0373)
set stall_port_buffer [[lindex [[[$block findBTerm seq_stall] getNet] getITerms] 0] getInst]
set stall_root [get_nets [[[$stall_port_buffer findITerm Y] getNet] getName]]
set_dont_touch $stall_root

estimate_parasitics -placement
repair_design
unset_dont_touch $stall_root
detailed_placement
if {$spare_pitch ne ""} {
  hold_spares
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports at the slow corner, in the functional mode
set_case_analysis 0 [get_ports scan_en]
set report $report_dir/3_place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded >> $report

# worst path of each class
set flops [get_cells -filter "ref_name == $scan_flop" *]
set inputs [get_ports -filter "direction == input" {seq_* pix_* cw_* ahb_*}]
set outputs [get_ports -filter "direction == output" {seq_* pix_* cw_* res_* ahb_*}]
set memories [get_cells -filter "ref_name =~ fake*" *]
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
set classes [list \
  in-to-reg [list -from $inputs -to [all_registers -data_pins]] \
  reg-to-out [list -from [all_registers -clock_pins] -to $outputs] \
  stall [list -from [get_ports seq_stall]] \
  stall-to-enable [list -from [get_ports seq_stall] -to $enables] \
  into-memory [list -to [get_pins -of_objects $memories -filter "direction == input"]] \
  out-of-memory [list -from $memories]]
set units {}
foreach flop $flops {
  set name [get_full_name $flop]
  dict lappend units [expr {[string first . $name] < 0 ? "(top)" : [regsub {\..*$} $name ""]}] $flop
}
dict for {unit members} $units {
  lappend classes "reg-to-reg $unit" [list -from [all_registers -clock_pins] -to [get_pins -of_objects $members -filter "lib_pin_name == D"]]
}

set summary [open $report_dir/3_place_classes.rpt w]
puts $summary [format "%-28s %10s  %s" class slack_ps endpoint]
foreach {class arguments} $classes {
  set path [lindex [find_timing_paths {*}$arguments -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts $summary [format "%-28s %10s  %s" $class - "no path"]
    continue
  }
  puts $summary [format "%-28s %10.1f  %s" $class [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $summary
report_checks -from [get_ports seq_stall] -to $enables -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
  > $report_dir/3_place_stall.rpt

# utilization of the L core
set core [$block getCoreAreaPolygon]
set points [$core getPoints]
set twice 0.0
for {set index 0} {$index < [$points size]} {incr index} {
  set here [$points get $index]
  set next [$points get [expr {($index + 1) % [$points size]}]]
  set twice [expr {$twice + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "utilization of the L core: %.1f%%" [expr {100 * $cell_area / abs($twice / 2)}]]

write_db $build_dir/3_place.odb
