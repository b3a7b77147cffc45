# the timer takes extracted wires only through SPEF. Without it every net
# reads as pin capacitance alone, which put the clock about 120 ps early at
# SS, so the reports read the file back and fail on any net with loads that
# has no parasitics or only part of them. Nets on cells that match the
# pattern inserted are left out, since the self-tests add such cells without
# wires
proc read_extracted_parasitics {spef {inserted ""}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  if {[llength [lsearch -all -regexp $annotation {^Found \d+ unannotated drivers}]] != 1
      || [llength [lsearch -all -regexp $annotation {^Found \d+ partially unannotated drivers}]] != 1} {
    fail "no parasitic annotation summary"
  }

  # drivers of nets without loads, such as tree load cells and unread
  # inputs, have no wire to annotate
  set bare {}
  set listed 0
  foreach line $annotation {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    incr listed

    # the report escapes the brackets of instance names but not of buses
    set pattern [expr {[string match {*\\\[*} $name] ? $name : [string map {[ \\[ ] \\]} $name]}]
    set driver [get_pins -quiet $pattern]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $pattern]
    } else {
      fail "unannotated driver '$name' not found"
    }
    if {$net eq ""} {
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {$inserted ne "" && [lsearch -glob [lmap pin $pins {get_full_name [get_cells -of_objects $pin]}] $inserted] >= 0} {
      continue
    }
    if {[llength $pins] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    fail "[llength $bare] nets with loads lack parasitics, first [lrange $bare 0 2]"
  }
  return $listed
}
