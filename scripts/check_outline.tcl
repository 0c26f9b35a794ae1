# Outline targets beyond the floorplan check: starting utilization within one point of 53%, and the die and core
# as recorded in signoff/outline.txt. The floorplan check runs first and covers the square core.
# Run as: CHECK_DB=... openroad -exit scripts/check_outline.tcl (make check-outline)

set root [file normalize [file join [file dirname [info script]] ..]]
set target_pct 53.0
set tolerance_pct 1.0
set outline_file signoff/outline.txt
if {[info exists ::env(CHECK_OUTLINE_FILE)]} {
  set outline_file $::env(CHECK_OUTLINE_FILE)
}

set failures 0
proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}
proc finish {} {
  if {$::failures} {
    puts "check_outline: FAIL ($::failures)"
    exit 1
  }
  puts "check_outline: PASS"
  exit 0
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  fail "no database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {(set CHECK_DB)}}]"
  finish
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}

# Floorplan check, in a session of its own
set ::env(FLOW_CHECK_DB) $::env(CHECK_DB)
set status [catch {exec openroad -no_init -no_splash -threads 1 -exit [file join $root scripts check_floorplan.tcl] 2>@1} output]
set verdict ""
set passed 0
foreach line [split $output "\n"] {
  if {[string match "PASS  core square*" $line] || [string match "FAIL  *" $line]} {
    puts $line
  }
  if {[string match "PASS  *" $line]} {
    incr passed
  } elseif {[string match "check_floorplan: *" $line]} {
    set verdict $line
  }
}
if {$status || $verdict ne "check_floorplan: all passed"} {
  fail "floorplan check: [expr {$verdict eq "" ? "did not finish" : $verdict}]"
} else {
  puts "PASS  floorplan check: all $passed items passed"
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set grid [um [[[ord::get_db] getTech] getManufacturingGrid]]
set core [$block getCoreArea]
set die [$block getDieArea]

# Starting utilization: cells before repair, with their scan versions, and macros, over the core
set start [odb::dbDoubleProperty_find $block flow_start_area_um2]
if {$start eq "NULL"} {
  fail "the database holds no starting area from the floorplan"
} else {
  set start_pct [expr {100.0 * [$start getValue] / ([um [$core dx]] * [um [$core dy]])}]
  set text [format "starting utilization %.2f%% (%.0f um2 over a core of %.2f x %.2f um), target %.0f%% within %.0f point" \
    $start_pct [$start getValue] [um [$core dx]] [um [$core dy]] $target_pct $tolerance_pct]
  if {abs($start_pct - $target_pct) <= $tolerance_pct} {
    puts "PASS  $text"
  } else {
    fail $text
  }
}

# Recorded outline
set measured [dict create \
  die [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \
  core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]]
set recorded {}
if {[catch {open [file join $root $outline_file]} stream]} {
  fail "cannot read $outline_file"
} else {
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(die|core)((\s+(-|[0-9.]+)){4})\s*$} $line -> name values]} {
      fail "$outline_file: line not understood: $line"
      continue
    }
    dict set recorded $name [string trim $values]
  }
  close $stream
}
foreach name {die core} {
  set layout [dict get $measured $name]
  set layout_text [join [lmap value $layout {format %.3f $value}]]
  if {![dict exists $recorded $name]} {
    fail "$outline_file has no $name line"
  } elseif {"-" in [dict get $recorded $name]} {
    fail "$name outline not yet recorded in $outline_file (at RTL freeze); the layout has: $name $layout_text"
  } else {
    set off [tcl::mathfunc::max {*}[lmap have $layout want [dict get $recorded $name] {expr {abs($have - $want)}}]]
    if {$off < $grid} {
      puts "PASS  $name outline $layout_text um as recorded"
    } else {
      fail "$name outline $layout_text um, recorded [dict get $recorded $name]"
    }
  }
}
finish
