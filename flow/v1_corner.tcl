# V1 corner spacing on a routed database, for the fix stage.
#
# The kit's rule deck bounds the corner-to-corner distance between two V1
# cuts whose rectangles share no projection at 23 nm (both with an M2 end
# cap) to 30 nm (neither), while the technology LEF gives the detailed
# router only 18 nm of cut spacing. The router can so place a V1 on a
# cell's M1 pin next to one of the cell's own V1 cuts (run spares_02, an
# ICGx8DC clock pin). These procedures list the router's V1 cuts that stand
# diagonally closer than a bar to another V1 cut: another routed cut, a V1
# of a cell's pins or obstructions, or a V1 of the power grid. They find
# candidates for rerouting; sign-off's DRC decides.

# the V1 cut rectangles of each via definition, relative to its origin
proc v1_via_cuts {} {
  set cuts {}
  set vias [concat [[ord::get_db_tech] getVias] [[ord::get_db_block] getVias]]
  foreach via $vias {
    set rects {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "V1"} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $rects]} {
      dict set cuts [$via getName] $rects
    }
  }
  return $cuts
}

# a rectangle of a master placed with orientation orient, lower left x y
proc v1_place_rect {rect orient x y width height} {
  lassign $rect x0 y0 x1 y1
  switch -- $orient {
    R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    MY { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
    default { error "v1 corner: orientation $orient not handled" }
  }
}

# routed V1 cuts from a DEF file: a list of {net x0 y0 x1 y1}
proc v1_routed_cuts {def_file via_cuts} {
  set channel [open $def_file]
  set in_nets 0
  set routing 0
  set net ""
  set result {}
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS\s} $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      set net $name
      set routing 0
    }
    if {[regexp {\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s+(.*)$} $line -> kind rest]} {
      set routing 1
      set segment $rest
    } elseif {$routing && [regexp {^\s*NEW\s+(.*)$} $line -> rest]} {
      set segment $rest
    } else {
      continue
    }
    # a segment: layer, points (a * repeats the last value), vias, RECTs
    set px ""
    set py ""
    set skip 0
    set tokens [regexp -all -inline {\([^)]*\)|[^\s()]+} $segment]
    foreach token [lrange $tokens 1 end] {
      if {$skip} {
        set skip 0
        continue
      }
      if {[string index $token 0] eq "("} {
        set values [string trim $token "() "]
        set values [regexp -all -inline {\S+} $values]
        if {[llength $values] < 2} {
          error "v1 corner: point '$token' of net $net not parsed"
        }
        lassign $values vx vy
        if {$vx ne "*"} { set px $vx }
        if {$vy ne "*"} { set py $vy }
        if {![string is integer -strict $px] || ![string is integer -strict $py]} {
          error "v1 corner: point '$token' of net $net not parsed"
        }
        continue
      }
      switch -- $token {
        RECT - MASK - TAPERRULE - STYLE { set skip 1; continue }
        TAPER - VIRTUAL - N - S - E - W - FN - FS - FE - FW - ";" - "+" { continue }
      }
      if {[dict exists $via_cuts $token]} {
        if {$px eq ""} {
          error "v1 corner: via $token of net $net without a point"
        }
        foreach rect [dict get $via_cuts $token] {
          lassign $rect x0 y0 x1 y1
          lappend result [list $net [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]]
        }
      }
    }
  }
  close $channel
  if {!$in_nets} {
    error "v1 corner: no NETS section in $def_file"
  }
  return $result
}

# the V1 cuts of the cells' pins and obstructions, as {owner x0 y0 x1 y1}
proc v1_cell_cuts {} {
  set block [ord::get_db_block]
  set master_cuts {}
  set result {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_cuts $name]} {
      set rects {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "V1"} {
              lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "V1"} {
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set master_cuts $name $rects
    }
    set rects [dict get $master_cuts $name]
    if {![llength $rects]} {
      continue
    }
    set bbox [$inst getBBox]
    set orient [$inst getOrient]
    foreach rect $rects {
      lappend result [list "cell [$inst getName]" {*}[v1_place_rect $rect $orient [$bbox xMin] [$bbox yMin] [$master getWidth] [$master getHeight]]]
    }
  }
  return $result
}

# the distance of two cut rectangles corner to corner, or "" when they
# share a projection on either axis
proc v1_corner_distance {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b u0 v0 u1 v1
  set dx [expr {max($u0 - $x1, $x0 - $u1)}]
  set dy [expr {max($v0 - $y1, $y0 - $v1)}]
  if {$dx <= 0 || $dy <= 0} {
    return ""
  }
  return [expr {hypot($dx, $dy)}]
}

# routed cuts within bar (database units) of another V1 cut corner to
# corner, with no projection shared: a list of {net x y distance partner},
# x y the routed cut's centre
proc v1_corner_find {def_file bar} {
  if {![string is integer -strict $bar]} {
    error "v1 corner: bar $bar is not a whole number of database units"
  }
  set via_cuts [v1_via_cuts]
  set routed [v1_routed_cuts $def_file $via_cuts]
  set cells [v1_cell_cuts]
  if {![llength $routed]} {
    error "v1 corner: no routed V1 cut in $def_file"
  }
  # cuts binned by their centres; a bin is wider than the bar and a cut
  set bin 200
  set all [concat $routed $cells]
  set grid {}
  set index 0
  foreach cut $all {
    lassign $cut owner x0 y0 x1 y1
    dict lappend grid "[expr {(($x0 + $x1) / 2) / $bin}],[expr {(($y0 + $y1) / 2) / $bin}]" $index
    incr index
  }
  set nearest {}
  set index 0
  foreach cut $routed {
    set rect [lrange $cut 1 4]
    lassign $rect x0 y0 x1 y1
    set bx [expr {(($x0 + $x1) / 2) / $bin}]
    set by [expr {(($y0 + $y1) / 2) / $bin}]
    for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
      for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
        if {![dict exists $grid "$i,$j"]} {
          continue
        }
        foreach other [dict get $grid "$i,$j"] {
          if {$other == $index} {
            continue
          }
          set partner [lindex $all $other]
          set distance [v1_corner_distance $rect [lrange $partner 1 4]]
          if {$distance ne "" && $distance < $bar} {
            if {![dict exists $nearest $index] || $distance < [lindex [dict get $nearest $index] 0]} {
              dict set nearest $index [list $distance [lindex $partner 0]]
            }
          }
        }
      }
    }
    incr index
  }

  # the power grid's V1 arrays: each array's cuts sorted by x, and for each
  # routed cut in the bins that the array covers, the array's cuts near it
  set block [ord::get_db_block]
  set sorted {}
  set grid_cuts 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set name [$via getName]
        if {![dict exists $via_cuts $name]} {
          continue
        }
        if {![dict exists $sorted $name]} {
          dict set sorted $name [lsort -integer -index 0 [dict get $via_cuts $name]]
        }
        set rects [dict get $sorted $name]
        incr grid_cuts [llength $rects]
        lassign [$sbox getViaXY] vx vy
        set gx0 [expr {([$sbox xMin] - $bar) / $bin - 1}]
        set gx1 [expr {([$sbox xMax] + $bar) / $bin + 1}]
        set gy0 [expr {([$sbox yMin] - $bar) / $bin - 1}]
        set gy1 [expr {([$sbox yMax] + $bar) / $bin + 1}]
        for {set i $gx0} {$i <= $gx1} {incr i} {
          for {set j $gy0} {$j <= $gy1} {incr j} {
            if {![dict exists $grid "$i,$j"]} {
              continue
            }
            foreach other [dict get $grid "$i,$j"] {
              if {$other >= [llength $routed]} {
                continue
              }
              set rect [lrange [lindex $routed $other] 1 4]
              lassign $rect x0 y0 x1 y1
              # array cuts whose left edge lies within reach of this cut
              set first [lsearch -integer -sorted -bisect -index 0 $rects [expr {$x0 - $vx - $bar - 100}]]
              for {set k [expr {max($first, 0)}]} {$k < [llength $rects]} {incr k} {
                lassign [lindex $rects $k] u0 v0 u1 v1
                if {$u0 + $vx > $x1 + $bar} {
                  break
                }
                set distance [v1_corner_distance $rect [list [expr {$u0 + $vx}] [expr {$v0 + $vy}] [expr {$u1 + $vx}] [expr {$v1 + $vy}]]]
                if {$distance ne "" && $distance < $bar} {
                  if {![dict exists $nearest $other] || $distance < [lindex [dict get $nearest $other] 0]} {
                    dict set nearest $other [list $distance "grid [$net getName]"]
                  }
                }
              }
            }
          }
        }
      }
    }
  }

  set found {}
  set seen {}
  foreach index [lsort -integer [dict keys $nearest]] {
    lassign [lindex $routed $index] net x0 y0 x1 y1
    set at [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {![dict exists $seen "$net $at"]} {
      dict set seen "$net $at" 1
      lappend found [list $net {*}$at {*}[dict get $nearest $index]]
    }
  }
  puts "v1 corner: [llength $routed] routed, [llength $cells] cell and $grid_cuts grid V1 cuts read"
  return $found
}
