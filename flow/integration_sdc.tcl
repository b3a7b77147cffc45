source flow/settings.tcl

set mode $::env(SDC_MODE)
set step $::env(SDC_STEP)
set views_dir $::env(VIEWS_DIR)
set flow_sdc constraints/$mode.sdc
set database $build_dir/6_final.odb

proc latency_file {corner} {
  return $::build_dir/7_latency_${::mode}_$corner.dict
}

# latency of a rising edge at a register clock pin, in the session's time unit
proc clock_arrival {pin clock side} {
  set edge_time [[sta::find_clock $clock] time rise]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_clock] && $path_clock eq $clock} {
      lappend times [expr {[$path arrival] - $edge_time}]
    }
  }
  $paths finish
  if {![llength $times]} {
    error "no propagated $clock edge reaches [get_full_name $pin]"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}

if {$step in {ss ff}} {
  set_thread_count $threads

  # one corner a session: with both loaded, OpenSTA mixes the clock latencies
  # of the two corners
  set libs [expr {$step eq "ss" ? $slow_libs : $fast_libs}]
  foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
  }
  read_db $database
  set top [[ord::get_db_block] getName]
  set spef $views_dir/${top}_$step.spef
  read_spef $spef

  # the flow's constraints as sign-off reads them, global derate included
  set ::clock_tree_built 1
  read_sdc $flow_sdc
  set_propagated_clock [all_clocks]

  # register nearest the mean latency of each clock
  set record [dict create database $database mtime [file mtime $database] spef $spef corner $step]
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    set words [at_mean_arrival $name]
    if {[lsearch -exact $words -reference_pin] < 0} {
      error "$name has no register nearest the mean latency, the database has no clock tree"
    }
    set pin [lindex $words end]
    dict set record clocks $name [dict create pin [get_full_name $pin] \
      early [clock_arrival $pin $name min] late [clock_arrival $pin $name max]]
    puts [format "integration_sdc %s %s %s: %s, early %.2f, late %.2f" $mode $step $name [get_full_name $pin] \
      [dict get $record clocks $name early] [dict get $record clocks $name late]]
  }
  set channel [open [latency_file $step] w]
  puts $channel $record
  close $channel
  exit
}

if {$step ne "join"} {
  error "SDC_STEP must be ss, ff or join, not $step"
}

# latencies of both corners, from one database
foreach corner {ss ff} {
  set channel [open [latency_file $corner]]
  set latency($corner) [read $channel]
  close $channel
  if {[dict get $latency($corner) database] ne $database || [dict get $latency($corner) mtime] != [file mtime $database]} {
    error "[latency_file $corner] was measured on another database than $database"
  }
}

proc delay_text {value} {
  set text [string trimright [string trimright [format %.2f $value] 0] .]
  return [expr {$text eq "-0" ? "0" : $text}]
}

# the flow's constraints, one line at a time; anything not understood stops
set channel [open $flow_sdc]
set lines [split [string trimright [read $channel]] "\n"]
close $channel

set objects {}
set edges {}
set max_delay_ends {}
foreach line $lines {
  if {[regexp {^set_max_delay\M.*-to (\[get_ports [^]]+\])} $line -> ports]} {
    lappend max_delay_ends $ports
  }
}

set blocks {}
set block {}
set commands 0
set dropped_derate 0
set global_derate {}
foreach line [concat $lines {""}] {
  set line [string trim $line]
  if {$line eq ""} {
    if {$commands} {
      lappend blocks $block
    }
    if {$dropped_derate} {
      lappend blocks [list "# on-chip variation" \
        "# the flow's global derate (early [dict get $global_derate early], late [dict get $global_derate late]) is left to the top, which" \
        "# applies its own. The latencies written in were measured with it"]
    }
    set block {}
    set commands 0
    set dropped_derate 0
    continue
  }
  if {[string index $line 0] eq "#"} {
    lappend block $line
    continue
  }
  if {[string index $line end] eq "\\" || ![info complete $line]} {
    error "$flow_sdc: continued line not handled: $line"
  }

  # procedures of the sign-off command, and variables resolved in place
  if {[regexp {^source \S+/sdc\.tcl$} $line]} {
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    dict set edges $name $clock
    continue
  }
  if {[regexp {^set (\w+) (\[get_(ports|pins|cells|lib_cells|clocks|nets) [^][$]+\])$} $line -> name value]} {
    dict set objects $name $value
    continue
  }
  dict for {name value} $objects {
    regsub -all "\\\$$name\\M" $line [string map {\\ \\\\ & \\&} $value] line
  }

  # global derate goes to the top
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor]} {
    dict set global_derate $side $factor
    set dropped_derate 1
    continue
  }

  if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+)(?: (-max|-min))? (\S+) (\[[^][$]+\])$} $line -> command name side budget ports]} {
    if {![dict exists $edges $name]} {
      error "$flow_sdc: $name is not set from at_mean_arrival: $line"
    }
    if {![string is double -strict $budget]} {
      error "$flow_sdc: port delay not handled: $line"
    }
    set clock [dict get $edges $name]
    foreach corner {ss ff} {
      if {![dict exists $latency($corner) clocks $clock]} {
        error "[latency_file $corner] has no latency of $clock"
      }
    }
    set sides [expr {$side eq "" ? {-max -min} : $side}]

    # a -max delay counts from the reference register's late latency at SS and
    # a -min delay from its early one at FF
    foreach side $sides {
      if {$side eq "-max"} {
        set offset [dict get $latency(ss) clocks $clock late]
      } else {
        set offset [dict get $latency(ff) clocks $clock early]
      }
      if {$command eq "set_output_delay"} {
        if {$side eq "-max" && $ports in $max_delay_ends} {
          set offset 0
        } else {
          set offset [expr {-$offset}]
        }
      }
      lappend block "$command -clock $clock $side [delay_text [expr {$budget + $offset}]] $ports"
    }
    incr commands
    continue
  }

  set command [lindex [split $line] 0]
  if {[regexp {\$|\{\*\}|at_mean_arrival|mean_clock_arrival} $line]} {
    error "$flow_sdc: line not resolved: $line"
  }
  if {$command ni {set_units create_clock set_clock_uncertainty set_case_analysis set_load set_driving_cell
      set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
      set_multicycle_path set_clock_groups set_propagated_clock}} {
    error "$flow_sdc: command not handled: $line"
  }
  lappend block $line
  incr commands
}

# the port delays assume the tree's own latency
if {![regexp {\nset_propagated_clock } "\n[join $lines \n]"]} {
  set place {}
  for {set index 0} {$index < [llength $blocks]} {incr index} {
    set last [lsearch -glob -all [lindex $blocks $index] "create_clock *"]
    if {[llength $last]} {
      set place [list $index [lindex $last end]]
    }
  }
  if {![llength $place]} {
    error "$flow_sdc creates no clock"
  }
  lassign $place index last
  lset blocks $index [linsert [lindex $blocks $index] [expr {$last + 1}] "set_propagated_clock \[all_clocks\]"]
}

if {![dict size $global_derate]} {
  error "$flow_sdc has no global derate to leave to the top"
}
if {![dict size $edges]} {
  error "$flow_sdc takes no port delay from at_mean_arrival"
}

file mkdir $views_dir
set channel [open $views_dir/$mode.sdc w]
puts $channel "# generated by flow/integration_sdc.tcl from the routed database $database, must not be edited"
puts $channel ""
puts $channel "# port delays have the latency of the register nearest the mean tree latency"
puts $channel "# written in, measured in the $mode mode with the flow's derate and the"
puts $channel "# parasitics of [file tail [dict get $latency(ss) spef]] and [file tail [dict get $latency(ff) spef]]. A -max delay takes that"
puts $channel "# register's late latency at SS and a -min delay its early latency at FF, so"
puts $channel "# setup is timed at SS and hold at FF. Hold at SS from this file is"
puts $channel "# pessimistic at the inputs and optimistic at the outputs by the difference"
puts $channel "# of the two early latencies. An output under set_max_delay keeps its bare"
puts $channel "# -max budget, since OpenSTA leaves the reference register out there"
dict for {clock values} [dict get $latency(ss) clocks] {
  set fast [dict get $latency(ff) clocks $clock]
  puts $channel [format "#   %-5s SS %s, early %.2f, late %.2f" $clock [dict get $values pin] [dict get $values early] [dict get $values late]]
  puts $channel [format "#   %-5s FF %s, early %.2f, late %.2f" $clock [dict get $fast pin] [dict get $fast early] [dict get $fast late]]
}
foreach block $blocks {
  puts $channel ""
  puts $channel [join $block "\n"]
}
close $channel
puts "integration_sdc $mode: wrote $views_dir/$mode.sdc"
