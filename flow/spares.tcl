# spare cells for metal-only fixes, in clusters on a grid over the
# standard-cell area, placed after global placement

# one cluster: the gates that usual fixes need and a flop, with one tie cell
set spare_mix {
  inv INVx1_ASAP7_75t_L 2
  inv_strong INVx2_ASAP7_75t_L 1
  buf BUFx2_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  xnor2 XNOR2x1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_cluster_rows 2

# true where a box lies on rows and clear of every memory's keep-out
proc spare_box_free {box rows keepouts} {
  lassign $box x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      return 0
    }
  }
  set covered 0
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$ry1 <= $y0 || $ry0 >= $y1 || $rx1 <= $x0 || $rx0 >= $x1} {
      continue
    }
    if {$rx0 > $x0 || $rx1 < $x1} {
      return 0
    }
    incr covered [expr {$ry1 - $ry0}]
  }
  return [expr {$covered >= $y1 - $y0}]
}

# anchors of the clusters: columns at the pitch, aligned so that one runs
# down the middle of each channel between memory pairs, and rows that split
# the core's height evenly at no more than the pitch. A grid point on a
# keep-out or off the rows moves to the nearest free place within a quarter
# of a pitch, or is dropped
proc spare_anchors {pitch width height} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set rows {}
  set xmin Inf
  set xmax -Inf
  set ymin Inf
  set ymax -Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set xmin [expr {min($xmin, [$box xMin])}]
    set xmax [expr {max($xmax, [$box xMax])}]
    set ymin [expr {min($ymin, [$box yMin])}]
    set ymax [expr {max($ymax, [$box yMax])}]
  }

  set halo [expr {round($macro_halo * $dbu)}]
  set keepouts {}
  set memories {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lappend memories [list [$box xMin] [$box xMax]]
  }

  # channels: gaps wider than two keep-outs between memories side by side
  set memories [lsort -integer -index 0 $memories]
  set channels {}
  for {set index 1} {$index < [llength $memories]} {incr index} {
    set west [lindex $memories $index-1 1]
    set east [lindex $memories $index 0]
    if {$east - $west > 2 * $halo} {
      lappend channels [expr {($west + $east) / 2}]
    }
  }
  set step [expr {round($pitch * $dbu)}]
  set x0 [expr {[llength $channels] ? [lindex $channels 0] : $xmin + $step / 2}]
  set x0 [expr {$x0 - round(double($x0 - $xmin) / $step) * $step}]
  set row_count [expr {int(ceil(double($ymax - $ymin) / $step))}]
  set row_step [expr {double($ymax - $ymin) / $row_count}]

  set half_width [expr {round($width * $dbu / 2)}]
  set half_height [expr {round($height * $dbu / 2)}]
  set search [expr {round(0.54 * $dbu)}]
  set reach [expr {$step / 4}]
  set anchors {}
  set dropped 0
  for {set row 0} {$row < $row_count} {incr row} {
    set y [expr {$ymin + round(($row + 0.5) * $row_step)}]
    for {set column 0} {$x0 + $column * $step <= $xmax} {incr column} {
      set x [expr {$x0 + $column * $step}]
      set found {}
      for {set ring 0} {$ring * $search <= $reach && $found eq ""} {incr ring} {
        set best {}
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
          foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
            set cx [expr {$x + $dx * $search}]
            set cy [expr {$y + $dy * $search}]
            set box [list [expr {$cx - $half_width}] [expr {$cy - $half_height}] [expr {$cx + $half_width}] [expr {$cy + $half_height}]]
            if {[spare_box_free $box $rows $keepouts]} {
              set best [list $cx $cy]
              break
            }
          }
          if {$best ne ""} {
            break
          }
        }
        set found $best
      }
      if {$found eq ""} {
        incr dropped
        continue
      }
      lappend anchors [list [format "x%02d_y%02d" $column $row] {*}$found]
    }
  }
  puts [format "spares: grid pitch %.3f x %.3f um, %d columns from x %.3f, %d anchors, %d grid points dropped" \
    [expr {double($step) / $dbu}] [expr {$row_step / $dbu}] [expr {($xmax - $x0) / $step + 1}] \
    [expr {double($x0) / $dbu}] [llength $anchors] $dropped]
  return $anchors
}

# the clusters, each in a block of rows at its anchor for the legalizer;
# every input on the cluster's tie cell, every output open
proc place_spares {pitch} {
  global spare_mix spare_tie spare_cluster_rows
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set masters {}
  set total_width 0
  foreach {kind name count} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare master $name not found"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend masters [list ${kind}_$index $master]
      incr total_width [$master getWidth]
    }
  }
  set tie_master [$db findMaster $spare_tie]
  incr total_width [$tie_master getWidth]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set width [expr {double($total_width) / $spare_cluster_rows / $dbu + 1.0}]
  set height [expr {double($row_height) * $spare_cluster_rows / $dbu}]

  set cells 0
  set clusters 0
  foreach anchor [spare_anchors $pitch $width $height] {
    lassign $anchor id x y
    set prefix spare_$id
    # the net must not share the tie cell's name: a written netlist would
    # declare one name twice, and the parasitics would go to neither
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $net

    set left [expr {$x - round($width * $dbu / 2)}]
    set bottom [expr {$y - round($height * $dbu / 2)}]
    set cursor 0
    set row 0
    $tie setLocation $left $bottom
    $tie setPlacementStatus PLACED
    incr cursor [$tie_master getWidth]
    foreach entry $masters {
      lassign $entry suffix master
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $net
        }
      }
      if {$cursor + [$master getWidth] > round($width * $dbu) && $row + 1 < $spare_cluster_rows} {
        incr row
        set cursor 0
      }
      $inst setLocation [expr {$left + $cursor}] [expr {$bottom + $row * $row_height}]
      $inst setPlacementStatus PLACED
      incr cursor [$master getWidth]
      incr cells
    }
    incr clusters
  }
  puts "spares: $clusters clusters, $cells spare cells and $clusters tie cells"

  # repairs leave the gates, the tie cells and their nets alone; a
  # dont_touch flop stops the tree builder (ODB-0370), and a flop whose
  # clock and data are tied has no path for a repair to work on
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return [list $clusters $cells]
}

# once legal, the spares stay where they are: later legalizations treat
# FIRM cells as fixed
proc hold_spares {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  puts "spares: $held cells held in place"
}
