# Clock path of every register and macro clock pin, stage by stage, with the arrival of the clk edge at each pin.
# Run as: CHECK_DB=... CHECK_SPEF=file or folder of CORNER.spef (or empty for the flow's estimate) CHECK_OUT=...
# [CHECK_CORNER=slow_1p08V_125C] [CHECK_MODE=func] openroad -exit scripts/clock_stages.tcl
# Writes stages.tsv: sink, pin, cell, arrival in ns; the rows of one sink run from the pad to the sink.

set root [file normalize [file join [file dirname [info script]] ..]]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow_1p08V_125C"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set io_suffix [dict get {slow_1p08V_125C slow_1p08V_3p0V_125C typ_1p20V_25C typ_1p2V_3p3V_25C
  fast_1p32V_m40C fast_1p32V_3p6V_m40C} $corner]
set sram_suffix [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C} $corner]

# Inputs
set inputs [list [file join $kit sg13g2_stdcell lib sg13g2_stdcell_$corner.lib] \
  [file join $kit sg13g2_io lib sg13g2_io_$io_suffix.lib] [file join $root constraints $mode.sdc]]
foreach size {512x64 512x32 512x16} {
  lappend inputs [file join $kit sg13g2_sram lib RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_suffix.lib]
}
set spef ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef $::env(CHECK_SPEF)
  if {[file isdirectory $spef]} {
    set spef [file join $spef $corner.spef]
  }
  lappend inputs $spef
}
if {![info exists ::env(CHECK_DB)]} {
  puts "FAIL  no database (set CHECK_DB)"
  exit 1
}
foreach file [concat [list $::env(CHECK_DB)] $inputs] {
  if {![file exists $file]} {
    puts "FAIL  missing $file"
    exit 1
  }
}

set ::clock_tree_built 1
read_db $::env(CHECK_DB)
foreach file [lrange $inputs 0 1] {
  read_liberty $file
}
foreach file [lrange $inputs 3 5] {
  read_liberty $file
}
read_sdc [lindex $inputs 2]
set_propagated_clock [all_clocks]

# Parasitics: sign-off's extraction, or the flow's own estimate with the tree's nets priced as Metal5
if {$spef ne ""} {
  read_spef $spef
  puts "parasitics read from $spef"
} else {
  source [file join $root flow layer_rc.tcl]
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
  puts "parasitics estimated from placement, clock wire as Metal5"
}
sta::worst_slack_cmd max

# Latest arrival of clk's rising edge at a pin, "" where clk does not reach it
proc clk_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} continue
      set arrival [expr {1e9 * [$path arrival]}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
  }
  return $latest
}

set arrivals [dict create]
proc pin_arrival {iterm} {
  set name [$iterm getName]
  if {![dict exists $::arrivals $name]} {
    dict set ::arrivals $name [clk_arrival [get_pins $name]]
  }
  return [dict get $::arrivals $name]
}

# Walk from each sink to the pad: the driver of the pin's net, then the driver's input that clk reaches latest
file mkdir $::env(CHECK_OUT)
set stream [open [file join $::env(CHECK_OUT) stages.tsv] w]
set sinks 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[pin_arrival $iterm] eq ""} continue
  set sink [get_full_name $pin]
  set rows {}
  while {$iterm ne ""} {
    lappend rows [list [$iterm getName] [[[$iterm getInst] getMaster] getName] [pin_arrival $iterm]]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend rows [list [$driver getName] [[$inst getMaster] getName] [pin_arrival $driver]]
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isOutputSignal] || [$input getNet] eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
      set arrival [pin_arrival $input]
      if {$arrival ne "" && ($iterm eq "" || $arrival > $latest)} {
        set iterm $input
        set latest $arrival
      }
    }
  }
  foreach row [lreverse $rows] {
    lassign $row name cell arrival
    puts $stream [format "%s\t%s\t%s\t%.4f" $sink $name $cell $arrival]
  }
  incr sinks
}
close $stream
if {!$sinks} {
  puts "FAIL  no register clock pin is reached by clk"
  exit 1
}
puts "clock_stages: $sinks sinks, $mode, $corner"
