# decap cells where switching is densest, before the router sees the rows;
# fillers come after routing. Instance power at SS with the default
# activity is summed in bins, on pin loads alone, since a wire estimate
# here leaves repair_design with two kinds of parasitics (EST-0104). The
# densest bins that together draw three quarters of the standard cells'
# power, and every bin that holds a clock gate, take decaps in the middle
# of their free gaps, two sites clear of the cells on either side
set decap_masters {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L}
set decap_bin 10.0
set decap_power_share 0.75
set decap_gap_share 0.4
set decap_margin_sites 2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin_size [expr {round($decap_bin * $dbu)}]
set scene [sta::find_scene ss]

# power and its main unit in each bin
set bin_power {}
set bin_units {}
set cell_power 0.0
foreach sta_inst [get_cells *] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set power [lindex [sta::instance_power $sta_inst $scene] 3]
  set cell_power [expr {$cell_power + $power}]
  set box [$inst getBBox]
  set key [list [expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]]
  dict set bin_power $key [expr {[dict exists $bin_power $key] ? [dict get $bin_power $key] + $power : $power}]
  # flattened gates lost their unit's name, so only registers and named
  # cells vote for a bin's unit
  if {[string first . [$inst getName]] < 0} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {[string match g_lane* $unit]} {
    set unit lanes
  }
  dict set bin_units $key $unit [expr {[dict exists $bin_units $key $unit] ? [dict get $bin_units $key $unit] + $power : $power}]
}
set hot {}
set drawn 0.0
foreach item [lsort -real -decreasing -index 1 [lmap {key power} $bin_power {list $key $power}]] {
  if {$drawn >= $decap_power_share * $cell_power} {
    break
  }
  lassign $item key power
  dict set hot $key 1
  set drawn [expr {$drawn + $power}]
}
set gate_bins 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set key [list [expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]]
    if {![dict exists $hot $key]} {
      dict set hot $key 1
      incr gate_bins
    }
  }
}
puts "decap: $gate_bins more bins for their clock gates"
puts [format "decap: %d of %d bins draw %.0f%% of %.1f mW of standard-cell power" [dict size $hot] [dict size $bin_power] \
  [expr {100.0 * $drawn / $cell_power}] [expr {1e3 * $cell_power}]]

# occupied spans in each row, macros and placement blockages included
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set row_base [lindex $rows 0 0]
set levels [expr {([lindex $rows end 0] - $row_base) / $row_height + 1}]
set occupied {}
proc decap_occupy {box} {
  upvar occupied occupied levels levels row_height row_height row_base row_base
  set first [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
  set last [expr {min($levels - 1, ([$box yMax] - 1 - $row_base) / $row_height)}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend occupied $index [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  decap_occupy [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  decap_occupy [$blockage getBBox]
}

# fill the middle of each free gap in a hot bin
set site_width [[[lindex $rows 0 4] getSite] getWidth]
set widths {}
foreach name $decap_masters {
  lappend widths $name [[[ord::get_db] findMaster $name] getWidth]
}
set margin [expr {$decap_margin_sites * $site_width}]
set count 0
set area 0.0
set unit_area {}
foreach item $rows {
  lassign $item y_min y_max x_min x_max row
  set index [expr {($y_min - $row_base) / $row_height}]
  set spans [lsort -integer -index 0 [expr {[dict exists $occupied $index] ? [dict get $occupied $index] : {}}]]
  set cursor $x_min
  foreach span [concat $spans [list [list $x_max $x_max]]] {
    lassign $span start end
    set gap_start [expr {$cursor + $margin}]
    set gap_end [expr {min($start, $x_max) - $margin}]
    set cursor [expr {max($cursor, $end)}]
    if {$gap_end - $gap_start < $site_width} {
      continue
    }
    set key [list [expr {($gap_start + $gap_end) / 2 / $bin_size}] [expr {$y_min / $bin_size}]]
    if {![dict exists $hot $key]} {
      continue
    }
    set budget [expr {round(($gap_end - $gap_start) * $decap_gap_share / $site_width) * $site_width}]
    set chosen {}
    set used 0
    foreach {name width} $widths {
      while {$used + $width <= $budget} {
        lappend chosen $name $width
        incr used $width
      }
    }
    if {![llength $chosen]} {
      continue
    }
    set x [expr {$gap_start + (($gap_end - $gap_start - $used) / 2 / $site_width) * $site_width}]
    set x [expr {$x_min + (($x - $x_min + $site_width - 1) / $site_width) * $site_width}]
    set unit other
    if {[dict exists $bin_units $key]} {
      set unit [lindex [lsort -real -decreasing -stride 2 -index 1 [dict get $bin_units $key]] 0]
    }
    foreach {name width} $chosen {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] decap_$count]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y_min
      $inst setPlacementStatus PLACED
      incr x $width
      incr count
      set cell_area [expr {double($width) * $row_height / $dbu / $dbu}]
      set area [expr {$area + $cell_area}]
      dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $cell_area : $cell_area}]
    }
  }
}
global_connect
puts [format "decap: %d cells, %.0f um2" $count $area]
dict for {unit unit_decap} $unit_area {
  puts [format "decap: %.0f um2 in bins led by %s" $unit_decap $unit]
}
check_placement
