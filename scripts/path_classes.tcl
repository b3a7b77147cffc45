# Worst slack of each class of paths on a routed database, on parasitics
# extracted from its layout, in the functional mode at one corner: setup
# at SS, hold at FF. A report for the run records, not a check: it judges
# no slack, and it fails only when it cannot report, on a missing file, a
# class that matches no path, or a net with loads and no parasitics.
source flow/settings.tcl
set_thread_count 4

set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : ""}]
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : ""}]
set sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : $func_sdc}]
set checks_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/checks"}]
set report $checks_dir/path_classes_$corner.rpt
file mkdir $checks_dir
file delete $report

proc fail {message} {
  puts "path_classes: FAIL, $message"
  exit 1
}

if {$corner eq "ss"} {
  set libs $slow_libs
  set delay max
} elseif {$corner eq "ff"} {
  set libs $fast_libs
  set delay min
} else {
  fail "REPORT_CORNER must be ss or ff, not '$corner'"
}
foreach file [list $database $sdc] {
  if {![file exists $file]} {
    fail "no file '$file'"
  }
}

# one corner a session, as in the clock report
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
source scripts/parasitics.tcl
read_extracted_parasitics $checks_dir/path_classes_$corner.spef

set inputs [get_ports -filter "direction == input" {seq_* pix_* cw_* ahb_*}]
set outputs [get_ports -filter "direction == output" {seq_* pix_* cw_* res_* ahb_*}]
set memories [get_cells -filter "ref_name =~ fake*" *]
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
set data_pins [all_registers -data_pins]
set lane_data {}
set cache_clocks {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_pcache.* [get_full_name $pin]]} {
    lappend cache_clocks $pin
  }
}
foreach pin $data_pins {
  if {[string match g_lane* [get_full_name $pin]]} {
    lappend lane_data $pin
  }
}
set classes [list \
  in-to-reg [list -from $inputs -to $data_pins] \
  cw_valid [list -from [get_ports cw_valid]] \
  reg-to-out [list -from [all_registers -clock_pins] -to $outputs] \
  stall-to-enable [list -from [get_ports seq_stall] -to $enables] \
  into-memory [list -to [get_pins -of_objects $memories -filter "direction == input"]] \
  out-of-memory [list -from $memories] \
  coefficient-broadcast [list -from $cache_clocks -to $lane_data] \
  scan_in [list -from [get_ports scan_in*]] \
  reg-to-reg [list -from [all_registers -clock_pins] -to $data_pins]]
set units {}
foreach flop [all_registers -cells] {
  set name [get_full_name $flop]
  dict lappend units [expr {[string first . $name] < 0 ? "(top)" : [regsub {\..*$} $name ""]}] $flop
}
dict for {unit members} $units {
  set ends [get_pins -quiet -of_objects $members -filter "lib_pin_name == D"]
  if {[llength $ends]} {
    lappend classes "reg-to-reg $unit" [list -from [all_registers -clock_pins] -to $ends]
  }
}

foreach {class arguments} $classes {
  # one path for each path group, that is each capturing clock; the worst
  set path ""
  foreach candidate [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    fail "class $class has no $delay path"
  }
  puts [format "path_classes: %s %-30s %8.1f ps  %s" $corner $class \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $report
puts "path_classes: done"
