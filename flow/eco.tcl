source flow/settings.tcl
set_thread_count 8

define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner ff $lib
}
# two rounds: the second starts from the first's extracted result, since
# rerouting the first round's nets moved hold at FF by up to 18 ps. Any
# useful skew is the clock tree stage's, not the ECO's
set round $::env(ECO_ROUND)
set start [dict get {1 5_2_route 2 5_3_eco} $round]
set result [dict get {1 5_3_eco 2 5_4_eco} $round]
read_db $build_dir/$start.odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$max_layer 0.2

set block [ord::get_db_block]

proc scene_summary {label} {
  set violated 0
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $label $corner \
      $setup [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      $hold [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    if {$setup < $::setup_margin || $hold < 0} {
      set violated 1
    }
  }
  return $violated
}

# sign-off picks the reference register of the port budgets one corner at
# a time, and at SS its pick arrived 10 ps after the one that this session
# picks with both corners loaded (cw_valid, run route_05). The second round
# therefore repairs setup with 15 ps to spare, which touched five endpoints
set setup_margin [dict get {1 0 2 15} $round]

# parasitics extracted by the route stage, one rule set for both corners;
# extracting here would drop the router's patches before the reroute
read_spef -corner ss $build_dir/$start.spef
read_spef -corner ff $build_dir/$start.spef

if {![scene_summary "eco before"]} {
  puts "eco: nothing to repair"
  write_db $build_dir/$result.odb
  file copy -force $build_dir/$start.spef $build_dir/$result.spef
  exit
}
report_checks -path_delay max -scenes ss -group_path_count 5 > $report_dir/${result}_setup_before.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $report_dir/${result}_hold_before.rpt

# cells as they stand, to find what the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
# the stall tree's nets are dont_touch from placement, and setup repair
# stops on them with ODB-0373; its cells keep their planned sizes
unset_dont_touch [get_nets -quiet stall_*]

# wide nets on failing setup paths are split by location, which the
# repair's rebuffering fails to do on them (RSZ-0075). The loads are cut into
# groups of at most 28 along x, and every group but the one nearest the
# driver gets its own buffer at its centre, so the driver sees a short wire
# and a few buffer pins
set wide_nets {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  foreach pin [[$path path] pins] {
    if {[get_property $pin direction] ne "output" || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 40} {
      dict set wide_nets [get_full_name $net] $pin
    }
  }
}
set split_buffers 0
dict for {net_name driver} $wide_nets {
  set loads {}
  foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    lappend loads [list [get_full_name $load] $x $y]
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {([llength $loads] + 27) / 28}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set members {}
  set nearest -1
  for {set group 0} {$group < $groups} {incr group} {
    set part [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend members [list $part $x $y]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $group
      set nearest_distance $distance
    }
  }
  for {set group 0} {$group < $groups} {incr group} {
    if {$group == $nearest} {
      continue
    }
    lassign [lindex $members $group] part x y
    insert_buffer -net $net_name -load_pins [lmap load $part {lindex $load 0}] -buffer_cell BUFx6f_ASAP7_75t_L \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name eco_split -net_name eco_split_net
    incr split_buffers
  }
}
puts "eco: [dict size $wide_nets] wide nets split by [format %d $split_buffers] buffers"

# slew on the extracted wires: some long scan links and wide nets reach
# 0.36 ns at far loads, over the library's 0.32 ns, while the driver's own
# slew reads 0.1 ns; the margin keeps the repaired ones clear of the limit
repair_design -slew_margin 15 -cap_margin 15 -verbose

repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin 5 -verbose

# endpoints that the repair left behind get a delay cell at their own pin
set inserted 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set pin [$path pin]
  if {[get_property $pin direction] ne "input" || [$pin is_top_level_port]} {
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  insert_buffer -net $net -load_pins [list [get_full_name $pin]] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name eco_hold -net_name eco_hold_net
  incr inserted
}
puts "eco: $inserted delay cells at leftover hold endpoints"

# only new and resized cells go to the legalizer
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# wires of every net on a touched cell are removed and routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/${result}_congestion.rpt

# the router can stop on an untouched pin that the new cells left without
# access (DRT-1231); the nets of that pin's cell are then routed again too
set attempt 0
while {[catch {detailed_route -output_drc $report_dir/${result}_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  incr attempt
  if {$attempt > 2 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    error $message
  }
  set inst [$block findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [file dirname $pin_name]]]
  }
  puts "eco: route stopped at $pin_name, its cell's nets routed again"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -start_incremental
  global_route -end_incremental
}
global_connect
check_antennas -report_file $report_dir/${result}_antennas.rpt

write_db $build_dir/$result.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$result.spef
read_spef -corner ss $build_dir/$result.spef
read_spef -corner ff $build_dir/$result.spef
scene_summary "eco"
report_checks -path_delay max -scenes ss -group_path_count 5 > $report_dir/${result}_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $report_dir/${result}_hold.rpt
