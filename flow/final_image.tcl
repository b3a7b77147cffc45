source flow/settings.tcl
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# units by top-level instance, one highlight group each in list order
# the gui fixes the colour of every highlight group and the legend repeats it
set units {
  {"lane 0"                          #00ff00 {{g_lane\[0\]}}}
  {"lane 1"                          #ffff00 {{g_lane\[1\]}}}
  {"front end and admission"         #00ffff {u_frontend u_admit u_clause_skid}}
  {"perspective unit"                #ff00ff {u_persp u_pixel_skid}}
  {"cache control and write buffer"  #ff0000 {u_pcache u_write_skid}}
  {"pixel buffer operands and tags"  #008000 {u_pixbuf u_tags}}
  {"result pipe"                     #800080 {u_result_pipe}}
  {"AHB slave and settings"          #0000ff {u_ahb u_settings u_reset_sync u_hreset_sync}}
}
set group_of [dict create]
set group 0
foreach unit $units {
  foreach prefix [lindex $unit 2] {
    dict set group_of $prefix $group
  }
  incr group
}

# seed with cells that keep a unit name or drive a net that does
set group_by_inst [dict create]
set queue {}
set logic_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  set names [list [$inst getName]]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend names [[$term getNet] getName]
    }
  }
  foreach name $names {
    set dot [string first "." $name]
    if {$dot < 0} {
      continue
    }
    set prefix [string range $name 0 [expr {$dot - 1}]]
    if {![dict exists $group_of $prefix]} {
      error "instance or net $name belongs to no unit of the picture"
    }
    dict set group_by_inst $inst [dict get $group_of $prefix]
    lappend queue $inst
    break
  }
}

# synthesis flattened most gates to plain numbers, so each unnamed gate
# takes the unit of the nearest register that it feeds
for {set head 0} {$head < [llength $queue]} {incr head} {
  set inst [lindex $queue $head]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      if {![$driver isOutputSignal] || [dict exists $group_by_inst $source]
          || [[$source getMaster] getType] ne "CORE"} {
        continue
      }
      dict set group_by_inst $source [dict get $group_by_inst $inst]
      lappend queue $source
    }
  }
}

# buffers toward the output ports feed no register and take their driver's unit
for {set head 0} {$head < [llength $queue]} {incr head} {
  set inst [lindex $queue $head]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      set sink [$load getInst]
      if {![$load isInputSignal] || [dict exists $group_by_inst $sink]
          || [[$sink getMaster] getType] ne "CORE"} {
        continue
      }
      dict set group_by_inst $sink [dict get $group_by_inst $inst]
      lappend queue $sink
    }
  }
}

set count [lrepeat [llength $units] 0]
dict for {inst group} $group_by_inst {
  gui::highlight_inst [$inst getName] $group
  lset count $group [expr {[lindex $count $group] + 1}]
}
foreach unit $units cells $count {
  if {$cells == 0} {
    error "unit [lindex $unit 0] has no cells"
  }
  puts [format "%-34s %6d cells" [lindex $unit 0] $cells]
}
puts [format "%-34s %6d cells" "unmarked" [expr {$logic_cells - [dict size $group_by_inst]}]]

# cells by unit, memories filled by their M4 obstructions, no wiring
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Rulers" visible true

# legend and scale in the notch
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set left [expr {(1 - $notch) * $width + 4}]
set line [expr {$height - 4}]
add_label -position [list $left $line] -anchor "left center" -size 9 -color white "northeast notch (sequencer)"
foreach unit $units {
  set line [expr {$line - 4.6}]
  add_label -position [list $left $line] -anchor "left center" -size 9 -color [lindex $unit 1] "\u25a0"
  add_label -position [list [expr {$left + 4}] $line] -anchor "left center" -size 9 -color #d0d0d0 [lindex $unit 0]
}
set line [expr {$line - 4.6}]
add_label -position [list $left $line] -anchor "left center" -size 9 -color #a6b48a "\u25a0"
add_label -position [list [expr {$left + 4}] $line] -anchor "left center" -size 9 -color #d0d0d0 "memories"
set line [expr {$line - 4.6}]
add_label -position [list $left $line] -anchor "left center" -size 9 -color #9e9ea2 "\u25a1"
add_label -position [list [expr {$left + 4}] $line] -anchor "left center" -size 9 -color #d0d0d0 "clock tree"
set line [expr {$line - 7}]
gui::add_ruler $left $line [expr {$left + 50}] $line ""
add_label -position [list [expr {$left + 30}] [expr {$line + 2.4}]] -anchor "left center" -size 12 -color white "\u00b5m"

# memory names
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]
      && [regexp {g_bank\\\[([0-9])\\\]\.g_coefficient\\\[([0-9])\\\]} [$inst getName] -> bank coefficient]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x [expr {$y + 3}]] -size 8 -color black "bank $bank"
    add_label -position [list $x [expr {$y - 3}]] -size 8 -color black [lindex {P0 dP1 dP2} $coefficient]
  }
}

save_image -area [list 0 0 $width $height] -width 800 $report_dir/6_final.png
exit
