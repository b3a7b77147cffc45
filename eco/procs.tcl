source flow/settings.tcl
set_thread_count 8

define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner ff $lib
}

# the functional constraints leave scan_en free, so that every scan link
# is timed too at each corner
proc load_stage {odb {mode func}} {
  read_db $odb
  set ::block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
  set_routing_layers -signal $::min_layer-$::max_layer -clock $::min_clock_layer-$::max_layer
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-$::max_layer 0.2
}

# worst slacks by corner; true when either misses its margin
proc timing_summary {label setup_margin hold_margin} {
  set violated 0
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $label $corner \
      $setup [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      $hold [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    if {$setup < $setup_margin || $hold < $hold_margin} {
      set violated 1
    }
  }
  return $violated
}

# paths through the new cells, for the run record
proc report_new_paths {name} {
  set nets [get_nets -quiet eco_net_*]
  report_checks -path_delay max -scenes ss -through $nets -group_path_count 5 > $::report_dir/${name}_setup_ss.rpt
  report_checks -path_delay min -scenes ff -through $nets -group_path_count 5 > $::report_dir/${name}_hold_ff.rpt
  report_checks -path_delay min -scenes ss -through $nets -group_path_count 5 > $::report_dir/${name}_hold_ss.rpt
}

# new cells go to free sites; every start cell is locked, and keeps its own
# status after
proc legalize_new_cells {before} {
  set status {}
  foreach inst [$::block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst was} $status {
    $inst setPlacementStatus $was
  }
  check_placement
}

# lines of a router's violation report, none when it is absent
proc count_markers {report} {
  set markers 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $channel
  }
  return $markers
}

proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

# detailed routing of the nets without wires. The router can stop on an
# untouched pin that a new cell left without access (DRT-1231); that pin's
# cell then has its nets routed again. The error carries only its number,
# so the router's messages are captured to find the pins
proc route_new_nets {drc_report} {
  for {set attempt 0} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {!$failed} {
      break
    }
    set stops [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$attempt >= 2 || ![llength $stops]} {
      error $message
    }
    foreach {line pin_name} $stops {
      set inst [$::block findInst [string map {\\ {}} [file dirname $pin_name]]]
      if {$inst eq "NULL"} {
        error "eco: no cell for $pin_name"
      }
      puts "eco: route stopped at $pin_name, its cell's nets routed again"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -start_incremental
    global_route -end_incremental
  }

  # a stage whose routes keep a violation fails here, not at sign-off
  if {![file exists $drc_report]} {
    error "eco: the router wrote no report $drc_report"
  }
  set markers [count_markers $drc_report]
  puts "eco: $markers violations after detailed routing"
  if {$markers > 0} {
    error "eco: $markers routing violations remain, see $drc_report"
  }
}
