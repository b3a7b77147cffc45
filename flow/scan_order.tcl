source flow/scan.tcl

# the next chain member behind a net, seen through buffers: the member and
# the net on its scan input, or the port and the pin that takes the chain
proc scan_follow {net chain} {
  global scan_flop lockup_latch
  set queue [list [list $net ""]]
  for {set depth 0} {$depth < 5 && [llength $queue]} {incr depth} {
    set next_queue {}
    foreach item $queue {
      lassign $item current first
      foreach iterm [$current getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {($master eq $scan_flop && $pin eq "SI") || ($master eq $lockup_latch && $pin eq "D")} {
          return [list member [$iterm getInst] $current]
        }
      }
      foreach term [$current getBTerms] {
        if {[$term getName] eq "scan_out\[$chain\]"} {
          return [list port $term [expr {$first eq "" ? $term : $first}]]
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend next_queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {$first eq "" ? $iterm : $first}]]
        }
      }
    }
    set queue $next_queue
  }
  return {}
}

# the pin to move when scan_out[k] gets a new last flop: the port itself,
# or the input of the port buffers as far back as their nets carry nothing
# else. A buffer whose input net has other loads is cut at its input, so
# that those loads keep their driver
proc scan_out_pin {chain} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set pin $port
  set net [$port getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      break
    }
  }
  return $pin
}

# chain k: the net on its first scan input, its members, and the pin that
# takes its last output
proc scan_chain {chain} {
  global lockup_latch
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set start ""
  set members {}
  while {1} {
    set found [scan_follow $net $chain]
    if {![llength $found]} {
      error "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    lassign $found kind object at
    if {$kind eq "port"} {
      return [list $start $members [scan_out_pin $chain]]
    }
    if {$start eq ""} {
      set start $at
    }
    lappend members $object
    set output [expr {[[$object getMaster] getName] eq $lockup_latch ? "Q" : "QN"}]
    set net [[$object findITerm $output] getNet]
  }
}

# restitch after the clock tree: the flops of one clock net stay together,
# so that a scan link joins flops of one gate or one leaf and sees only the
# local skew. The slices and their serpentine follow the placement stitch;
# the hclk head, the lockup latch and the synchronizer pairs are kept
proc scan_restitch {chains} {
  global scan_flop lockup_latch async_inputs
  set block [ord::get_db_block]

  set old {}
  set starts {}
  set ends {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [scan_chain $chain] start members end
    lappend old $members
    lappend starts $start
    lappend ends $end
  }
  set last [lindex $old end]
  set latch_index [lsearch -exact [lmap inst $last {$inst getName}] scan_lockup]
  if {$latch_index < 0} {
    error "no lockup latch in chain [expr {$chains - 1}]"
  }
  set head [lrange $last 0 [expr {$latch_index - 1}]]
  set latch [lindex $last $latch_index]
  set flops {}
  foreach members [lreplace $old end end [lrange $last [expr {$latch_index + 1}] end]] {
    lappend flops {*}$members
  }

  # synchronizer stages, found as at placement; a stage that feeds the next
  # stage's D only is glued to it
  set in_head {}
  foreach inst $head {
    dict set in_head $inst 1
  }
  set clk_flops {}
  foreach inst $flops {
    dict set clk_flops $inst 1
  }
  set follower {}
  set followed {}
  set first_stages {}
  foreach inst $flops {
    set source [scan_source [[$inst findITerm D] getNet]]
    set crossing 0
    if {[lindex $source 0] eq "port"} {
      set crossing [expr {[lindex $source 1] in $async_inputs}]
    } elseif {[lindex $source 0] eq "inst" && [dict exists $in_head [lindex $source 1]]} {
      set crossing 1
    }
    if {!$crossing} {
      continue
    }
    lappend first_stages $inst
    set loads [lmap iterm [[[$inst findITerm QN] getNet] getITerms] {
      expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" ? $iterm : [continue]}
    }]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
      set next [[lindex $loads 0] getInst]
      if {[dict exists $clk_flops $next]} {
        dict set follower $inst $next
        dict set followed $next $inst
      }
    }
  }

  # units by clock net; groups run west to east by their centres
  set groups {}
  foreach inst $flops {
    if {[dict exists $followed $inst]} {
      continue
    }
    set unit [list $inst]
    while {[dict exists $follower [lindex $unit end]]} {
      lappend unit [dict get $follower [lindex $unit end]]
    }
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $unit
  }
  set keyed {}
  dict for {net units} $groups {
    set xs [lmap unit $units {lindex [scan_centre [lindex $unit 0]] 0}]
    set units [lmap item [lsort -real -index 0 [lmap unit $units {list [lindex [scan_centre [lindex $unit 0]] 0] $unit}]] {lindex $item 1}]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $net $units]
  }

  # slices of equal length, a group split only where a slice ends
  set total [expr {[llength $flops] + [llength $head]}]
  set slices {}
  set slice {}
  set filled 0
  set chain 0
  foreach item [lsort -real -index 0 $keyed] {
    lassign $item centre net units
    foreach unit $units {
      set target [expr {round(double($total) * ($chain + 1) / $chains) - ($chain == $chains - 1 ? [llength $head] : 0)}]
      lappend slice [list $net $unit]
      incr filled [llength $unit]
      if {$filled >= $target && $chain < $chains - 1} {
        lappend slices $slice
        set slice {}
        incr chain
      }
    }
  }
  lappend slices $slice

  # within a slice: the groups north along its west half and back south
  # along its east half, each group's flops in a serpentine of their own
  set ordered {}
  foreach slice $slices {
    set parts {}
    foreach member $slice {
      lassign $member net unit
      dict lappend parts $net $unit
    }
    set segments {}
    dict for {net units} $parts {
      lappend segments [list [lindex [lindex $units 0] 0] $units]
    }
    set centres {}
    foreach segment $segments {
      set units [lindex $segment 1]
      set xs [lmap unit $units {lindex [scan_centre [lindex $unit 0]] 0}]
      set ys [lmap unit $units {lindex [scan_centre [lindex $unit 0]] 1}]
      lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $units]
    }
    set xs [lsort -real [lmap centre $centres {lindex $centre 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach centre $centres {
      lassign $centre x y units
      set row [expr {int(floor($y / 8.0))}]
      if {$x < $middle} {
        lappend west [list $row [expr {$row % 2 ? -$x : $x}] $units]
      } else {
        lappend east [list $row [expr {$row % 2 ? -$x : $x}] $units]
      }
    }
    set chain_units {}
    foreach item [lsort -real -index 1 [lsort -integer -index 0 $west]] {
      lappend chain_units {*}[scan_serpentine [lindex $item 2] 4.0]
    }
    foreach item [lreverse [lsort -real -index 1 [lsort -integer -index 0 $east]]] {
      lappend chain_units {*}[lreverse [scan_serpentine [lindex $item 2] 4.0]]
    }

    # no chain may end on a synchronizer's first stage
    set end [lindex $chain_units end end]
    if {[lsearch -exact $first_stages $end] >= 0} {
      set chain_units [linsert [lrange $chain_units 0 end-1] end-1 [lindex $chain_units end]]
    }
    lappend ordered $chain_units
  }

  # rewire from scan_in[k] to scan_out[k]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [join [lindex $ordered $chain]]
    if {$chain == $chains - 1} {
      set members [concat $head [list $latch] $members]
    }
    set previous [lindex $starts $chain]
    foreach inst $members {
      if {$inst eq $latch} {
        scan_connect $latch D $previous
        set previous [[$latch findITerm Q] getNet]
        continue
      }
      scan_connect $inst SI $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set end [lindex $ends $chain]
    $end disconnect
    $end connect $previous
    lappend lengths [expr {[llength $members] - ($chain == $chains - 1)}]
  }

  # repair buffers on old scan links are left without loads and removed;
  # dont_touch buffers, such as spares, stay
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set again 1
      }
    }
  }
  puts "scan chains: $removed unloaded buffers removed"
  return $lengths
}
