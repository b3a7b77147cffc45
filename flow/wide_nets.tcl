# wide nets on setup paths under a slack limit are split by location, which
# the repair's rebuffering fails to do on them (RSZ-0075). The loads are cut
# into groups of at most 28 along x, and every group but the one nearest the
# driver gets its own buffer at its centre, so the driver sees a short wire
# and a few buffer pins
proc split_wide_nets {slack_limit prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wide_nets {}
  foreach path [find_timing_paths -path_delay max -slack_max $slack_limit -group_path_count 100 -endpoint_path_count 1] {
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
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_split -net_name ${prefix}_split_net
      incr split_buffers
    }
  }
  return [list [dict size $wide_nets] $split_buffers]
}
