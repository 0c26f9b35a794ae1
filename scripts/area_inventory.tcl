# Tables for scripts/area_inventory.py: the cells of every stage database, and the final database's cells, nets
# and setup slack at the slow corner on sign-off's extraction (make area-inventory)

source [file join [file dirname [info script]] .. flow settings.tcl]

set flow_dir $::env(AREA_FLOW)
set out_dir $::env(AREA_OUT)
set spef $::env(AREA_SPEF)
set stages {
  floorplan floorplan.odb
  scan scan.odb
  pdn pdn.odb
  place place.odb
  cts_tree cts_tree.odb
  cts cts.odb
  grt grt.odb
  grt_clock grt_clock.odb
  grt_clock_pads grt_clock_pads.odb
  grt_shift grt_shift.odb
  route route.odb
  eco_shift eco/shift.odb
  eco eco.odb
}
# Builds from release 1.3 on place their diodes after the ECO, in a stage of their own
if {[file isfile [file join $flow_dir antenna.odb]]} {
  lappend stages antenna antenna.odb
}
set final_db [file join $flow_dir final chenille_chip.odb]

foreach file [concat [lmap {stage name} $stages {file join $flow_dir $name}] [list $final_db $spef]] {
  if {![file isfile $file]} {
    puts "FAIL  missing $file"
    exit 1
  }
}
file mkdir $out_dir

# Instance and master of every stage, each database read on its own
foreach {stage name} $stages {
  set db [odb::dbDatabase_create]
  odb::read_db $db [file join $flow_dir $name]
  set stream [open [file join $out_dir stage_$stage.tsv] w]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    puts $stream "[$inst getName]\t[[$inst getMaster] getName]"
  }
  close $stream
  odb::dbDatabase_destroy $db
}

# Final database, timed as sign-off times the functional mode at the slow corner
read_db $final_db
flow_read_libraries slow
set ::clock_tree_built 1
flow_read_sdc func
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts [format "func slow setup worst slack %.3f ns" [expr {1e9 * [sta::worst_slack_cmd max]}]]

# Masters of the libraries, with the area that sign-off counts (the cell's box)
set stream [open [file join $out_dir masters.tsv] w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $stream [join [list [$master getName] [$master getType] \
      [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]] \t]
  }
}
close $stream

# Worst setup slack through each cell, over all its pins; unconstrained pins give none
array set worst {}
foreach pin [get_pins -hierarchical *] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e6} continue
  set name [get_full_name $pin]
  set inst [string map {\\ {}} [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {![info exists worst($inst)] || $slack < $worst($inst)} {
    set worst($inst) $slack
  }
}

# Cells: master, its type, the box area, whether the cell has a signal pin (sign-off counts only those), the
# gate that a diode was placed for, and the worst slack
set stream [open [file join $out_dir cells.tsv] w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  set box [$inst getBBox]
  set property [odb::dbStringProperty_find $inst antenna_gate]
  set gate [expr {$property eq "NULL" ? "" : [$property getValue]}]
  set name [string map {\\ {}} [$inst getName]]
  set slack [expr {[info exists worst($name)] ? [format %.4f $worst($name)] : ""}]
  puts $stream [join [list $name [$master getName] [$master getType] \
    [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}] $signal $gate $slack] \t]
}
close $stream

# Signal nets: the driving pin and the loads, as instance/pin, or the port's name
set stream [open [file join $out_dir nets.tsv] w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers port:[$bterm getName]
    } else {
      lappend loads port:[$bterm getName]
    }
  }
  puts $stream [join [list [$net getName] [join $drivers " "] [join $loads " "]] \t]
}
close $stream
puts "tables written to $out_dir"
