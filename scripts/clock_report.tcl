source flow/settings.tcl
set_thread_count 4

set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : ""}]
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : ""}]
set target [expr {[info exists ::env(CLOCK_SKEW_TARGET_PS)] ? $::env(CLOCK_SKEW_TARGET_PS) : ""}]
set checks_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/checks"}]
file mkdir $checks_dir
file delete $checks_dir/clock_$corner.rpt

proc fail {message} {
  puts "clock_report: FAIL, $message"
  exit 1
}

if {$corner eq "ss"} {
  set libs $slow_libs
} elseif {$corner eq "ff"} {
  set libs $fast_libs
} else {
  fail "REPORT_CORNER must be ss or ff, not '$corner'"
}
if {![string is double -strict $target]} {
  fail "CLOCK_SKEW_TARGET_PS must be a number, not '$target'"
}
set lead_window [expr {[info exists ::env(MEMORY_LEAD_WINDOW_PS)] ? $::env(MEMORY_LEAD_WINDOW_PS) : ""}]
if {[llength $lead_window] != 2 || ![string is double -strict [lindex $lead_window 0]]
    || ![string is double -strict [lindex $lead_window 1]]} {
  fail "MEMORY_LEAD_WINDOW_PS must be two numbers, not '$lead_window'"
}
if {![file exists $database]} {
  fail "no database '$database' (REPORT_DB)"
}

# one corner a session, because OpenSTA mixes the latencies of several
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# damage mode for the self-test: a chain of delay buffers in front of one
# flop clocked from a tree buffer, or in front of one memory's clock,
# written to a scratch database
if {[info exists ::env(CLOCK_DAMAGE_DB)]} {
  set victim ""
  foreach inst [$block getInsts] {
    if {$::env(CLOCK_DAMAGE) eq "memory"} {
      if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
        set victim "[$inst getName]/clk"
        break
      }
      continue
    }
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set victim "[$inst getName]/CLK"
      break
    }
  }
  if {$victim eq ""} {
    fail "damage: no $::env(CLOCK_DAMAGE) clock pin to delay"
  }
  set inst [$block findInst [file dirname $victim]]
  set location [lmap coordinate [$inst getLocation] {expr {double($coordinate) / [$block getDbUnitsPerMicron]}}]
  for {set count 0} {$count < 6} {incr count} {
    insert_buffer -load_pins [list [sta::find_pin $victim]] -buffer_cell BUFx2_ASAP7_75t_L -location $location \
      -buffer_name selftest_delay -net_name selftest_delay_net
  }
  write_db $::env(CLOCK_DAMAGE_DB)
  puts "clock_report: damaged [string map {\\ {}} $victim] with 6 BUFx2 cells, written to $::env(CLOCK_DAMAGE_DB)"
  exit 0
}

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source scripts/parasitics.tcl
read_extracted_parasitics $checks_dir/clock_$corner.spef selftest_delay*
sta::worst_slack_cmd max

# early and late arrival of a rising clock at a pin, in ps, for each clock
# whose rising source edge reaches it unchanged
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
        dict set found $clock $side [expr {1e12 * [$path arrival]}]
      }
    }
    $paths finish
  }
  return $found
}

# a flop is gated when a clock gate lies on its clock path; the walk
# passes buffers up to the gate or the clock port
proc gated {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# spare flops: clock pin on a tie cell's net
proc tied_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# clock pins by group: flops and latches, memory macros and clock gates
set groups {}
set missing {}
set tied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set group memories
  } elseif {[string match ICG* $name]} {
    set group gates
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    set group registers
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || [$pin liberty_port] eq "NULL"} {
      fail "no timing view of [$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {![get_property [$pin liberty_port] is_clock]} {
      continue
    }
    if {[tied_net [$iterm getNet]]} {
      lappend tied [get_full_name $pin]
      continue
    }
    set label [get_full_name $pin]
    set found [arrivals $pin]
    if {![dict size $found]} {
      lappend missing $label
      continue
    }
    dict for {clock times} $found {
      if {![dict exists $times min] || ![dict exists $times max]} {
        lappend missing $label
        continue
      }
      set entry [list $label [dict get $times min] [dict get $times max]]
      dict lappend groups [list $clock $group] $entry
      if {$clock eq "clk" && $group eq "registers"} {
        dict lappend groups [list $clock [expr {[gated $iterm] ? "gated" : "ungated"}]] $entry
      }
    }
  }
}

# each pin's arrival is the midpoint of its early and late arrival, which
# takes out the 5% derate that timing applies on top; skew is the spread
# of these midpoints. The derated extremes are printed beside them
set report [open $checks_dir/clock_$corner.rpt w]
set failures {}
foreach clock {clk hclk} {
  if {![dict exists $groups [list $clock registers]]} {
    lappend failures "$clock reaches no register clock pin"
    continue
  }
  foreach group {registers gated ungated memories gates} {
    if {![dict exists $groups [list $clock $group]]} {
      continue
    }
    set pins [lmap entry [dict get $groups [list $clock $group]] {
      lassign $entry label early late
      list $label [expr {($early + $late) / 2}] $early $late
    }]
    set by_mid [lsort -real -index 1 $pins]
    set low [lindex $by_mid 0 1]
    set high [lindex $by_mid end 1]
    set sum [tcl::mathop::+ {*}[lmap entry $pins {lindex $entry 1}]]
    set line [format "clock_report: %s %s %s %d insertion min %.1f mean %.1f max %.1f skew %.1f ps, derated %.1f to %.1f ps" \
      $clock $corner $group [llength $pins] $low [expr {$sum / [llength $pins]}] $high [expr {$high - $low}] \
      [tcl::mathfunc::min {*}[lmap entry $pins {lindex $entry 2}]] [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 3}]]]
    puts $line
    puts $report $line
    puts $report "  earliest [lindex $by_mid 0 0], latest [lindex $by_mid end 0]"
    if {$group eq "registers" && $high - $low > $target} {
      lappend failures [format "%s skew %.1f ps at %s is above %s ps" $clock [expr {$high - $low}] $corner $target]
    }
  }
}
# lead of each memory clock over the registers that feed the inputs it
# samples, both taken midway between early and late arrival. The window
# applies at FF, where the memories' hold binds
set register_mid {}
foreach entry [dict get $groups {clk registers}] {
  lassign $entry label early late
  dict set register_mid [file dirname $label] [expr {($early + $late) / 2}]
}
lassign $lead_window lead_low lead_high
set memory_entries [expr {[dict exists $groups {clk memories}] ? [dict get $groups {clk memories}] : {}}]
if {![llength $memory_entries]} {
  lappend failures "clk reaches no memory clock pin"
}
foreach entry $memory_entries {
  lassign $entry label early late
  set memory_mid [expr {($early + $late) / 2}]
  set inst_name [file dirname $label]
  set clock_port [file tail $label]
  set sampled {}
  foreach arc_set [[[get_cells $inst_name] liberty_cell] timing_arc_sets] {
    if {[$arc_set role] eq "setup" && [regsub {\[\d+\]$} [[$arc_set from] name] {}] eq $clock_port} {
      dict set sampled [regsub {\[\d+\]$} [[$arc_set to] name] {}] 1
    }
  }
  set data_pins {}
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
    if {[dict exists $sampled [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]]} {
      lappend data_pins $pin
    }
  }
  set leads {}
  foreach start [get_fanin -to $data_pins -startpoints_only -only_cells] {
    set register [get_full_name $start]
    if {[dict exists $register_mid $register]} {
      dict set leads $register [expr {[dict get $register_mid $register] - $memory_mid}]
    }
  }
  if {![dict size $leads]} {
    lappend failures "no register feeds $label"
    continue
  }
  set values [dict values $leads]
  set lead [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "clock_report: clk %s memory %s lead mean %.1f ps over %d registers, min %.1f max %.1f ps" \
    $corner $label $lead [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  puts $line
  puts $report $line
  if {$corner eq "ff" && ($lead < $lead_low || $lead > $lead_high)} {
    lappend failures [format "memory lead %.1f ps at %s is outside %s to %s ps at ff" $lead $label $lead_low $lead_high]
  }
}

foreach pin $missing {
  puts $report "no arrival: $pin"
}
if {[llength $tied]} {
  puts "clock_report: [llength $tied] clock pins tied low and left out, first [lindex $tied 0]"
}
if {[llength $missing]} {
  lappend failures "[llength $missing] clock pins have no propagated arrival, first [lindex $missing 0]"
}

puts $report ""
close $report
report_clock_skew >> $checks_dir/clock_$corner.rpt
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "clock_report: PASS, register skew within $target ps at $corner[expr {$corner eq "ff" ? ", memory leads within $lead_low to $lead_high ps" : ""}]"
