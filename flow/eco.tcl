# Timing ECO on the routed chip at sign-off's parasitics, routing only the nets that it changes

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root flow eco_route.tcl]
set_thread_count $flow_threads

set eco_step $::env(FLOW_ECO_STEP)
set eco_dir [file join $flow_build eco]
set report_dir [file join $flow_build report]
file mkdir $eco_dir $report_dir
set routed_db [file join $flow_build route.odb]
set wires_file [file join $eco_dir route_wires.txt]
set cells_file [file join $eco_dir route_cells.txt]
set shift_db [file join $eco_dir shift.odb]
set eco_db [file join $flow_build eco.odb]
# Changed nets are timed on global-route estimates until they are routed. On run 8 a resized path on the
# accumulator forwarding loop read 0.08 ns worse once routed and extracted, hence the setup margin.
set setup_margin 0.15
set hold_margin 0.03

# Extraction as sign-off runs it: the kit's rules, the cut resistance of the kit's technology LEF (the
# platform's copy, which the database holds, is ten times lower) and the capacitance scaled by 1.12 at the
# slow corner and 0.88 at the fast one. Extraction rewrites every wire of the session and drops the
# router's patches, so it runs only where nothing is written or routed afterwards.
proc extract_corners {stem} {
  set layer ""
  set kit_lef [open [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lef sg13g2_tech.lef]]
  while {[gets $kit_lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [[ord::get_db_tech] findLayer $name]
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && $layer ne "NULL"
              && [$layer getType] eq "CUT"} {
      $layer setResistance $ohms
    }
  }
  close $kit_lef

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx \
    IHP_rcx_patterns.rules]
  write_spef $stem.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set raw [open $stem.spef]
    set scaled [open ${stem}_$corner.spef w]
    while {[gets $raw line] >= 0} {
      if {$line eq "*C_UNIT 1 PF"} {
        puts $scaled "*C_UNIT $scale PF"
        break
      }
      puts $scaled $line
    }
    fcopy $raw $scaled
    close $raw
    close $scaled
  }
  file delete $stem.spef
}

# Parasitics of the routed database, and its wires for the check at the end
if {$eco_step eq "parasitics"} {
  read_db $routed_db
  set stream [open $wires_file w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    puts $stream [list [$net getName] [wire_checksum $net]]
  }
  close $stream
  set stream [open $cells_file w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $stream [list [$inst getName] [[$inst getMaster] getName]]
  }
  close $stream
  extract_corners [file join $eco_dir route]
  exit
}

proc slack_line {mode label} {
  format "%s %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $mode $label \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]
}

# Both repair steps time the routed database at its own parasitics
if {$eco_step in {trim shift}} {
  read_db $routed_db
} else {
  set_thread_count $flow_route_threads
  read_db $shift_db
}
define_corners slow fast
flow_read_libraries {slow fast}
set ::clock_tree_built 1
flow_read_sdc [expr {$eco_step eq "shift" ? "shift" : "func"}]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $eco_dir route_$corner.spef]
}
# The repairs keep these parasitics and estimate only the nets they change from global routing
est::set_parasitics_src detailed_routing
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_tree_layer_min-$clock_layer_max
set_dont_use $dont_use_cells
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set eco_report [open [file join $report_dir eco_$eco_step.txt] w]
proc note {line} {
  puts $line
  puts $::eco_report $line
  flush $::eco_report
}

# Delay cells on setup misses. Hold repair in each mode adds delay that the other modes' setup must
# carry: on run 13 six delay cells, from the functional and the scan-shift repairs, held pix_data[1]
# 0.374 ns past its setup at the slow corner, with 0.98 ns of shift hold slack left at the fast corner.
# The functional session lists the delay cells on each setup miss with their hold slack and delay in
# that mode, and the shift session removes those that every mode and corner can spare, keeping
# trim_margin of hold slack, above the repair's own margin so that hold repair does not put them back.
set trim_file [file join $eco_dir trim.txt]
set trim_margin 0.15

# Worst hold slack through an output pin at one corner, and the delay of its cell on that path
proc hold_through {pin corner} {
  set paths [find_timing_paths -path_delay min -through $pin -corner $corner]
  if {![llength $paths]} {
    return {1000.0 0.0}
  }
  set path [lindex $paths 0]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set input ""
  set delay ""
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set point_cell [get_cells -quiet -of_objects $point_pin]
    if {[llength $point_cell] != 1 || [get_full_name [lindex $point_cell 0]] ne $cell} continue
    if {[get_property $point_pin direction] eq "input"} {
      set input [get_property $point arrival]
    } elseif {$input ne ""} {
      set delay [expr {[get_property $point arrival] - $input}]
    }
  }
  if {$delay eq ""} {
    error "no delay of $cell on its hold path at the $corner corner"
  }
  return [list [get_property $path slack] $delay]
}

if {$eco_step eq "trim"} {
  # The delay cells of each path are gathered before any hold path is searched: a new search frees the paths
  # of the one before, and reading their points afterwards stops OpenSTA (seen on the first build that listed
  # a delay cell ahead of later points on its path)
  set listed_cells {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100 \
      -endpoint_path_count 1] {
    set deficit [expr {$setup_margin - [get_property $path slack]}]
    set endpoint [get_full_name [get_property $path endpoint]]
    set input ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] != 1 || ![string match sg13g2_dlygate* [get_property [lindex $cell 0] ref_name]]} continue
      if {[get_property $pin direction] eq "input"} {
        set input [get_property $point arrival]
        continue
      }
      lappend listed_cells [list $endpoint $deficit [get_full_name $cell] [get_full_name $pin] \
        [expr {[get_property $point arrival] - $input}]]
    }
  }
  set stream [open $trim_file w]
  set listed 0
  foreach entry $listed_cells {
    lassign $entry endpoint deficit cell pin setup_delay
    set line [list $endpoint $deficit $cell $setup_delay]
    foreach corner {slow fast} {
      lappend line {*}[hold_through [get_pins $pin] $corner]
    }
    puts $stream $line
    incr listed
  }
  close $stream
  note "trim: $listed delay cells on functional setup paths within $setup_margin ns"
  exit
}

# The delay cells to remove: for each setup miss, the slowest first, while the hold slack through every
# cell of the path stays above trim_margin in both modes at both corners, and until the miss is covered
proc trim_choice {} {
  set by_endpoint [dict create]
  set stream [open $::trim_file]
  while {[gets $stream line] >= 0} {
    lassign $line endpoint deficit cell setup_delay slow_slack slow_delay fast_slack fast_delay
    dict lappend by_endpoint $endpoint [list $deficit $cell $setup_delay \
      [dict create func,slow [list $slow_slack $slow_delay] func,fast [list $fast_slack $fast_delay]]]
  }
  close $stream
  set chosen {}
  dict for {endpoint cells} $by_endpoint {
    set budget [dict create]
    set entries {}
    foreach entry $cells {
      lassign $entry deficit cell setup_delay holds
      set pin [get_pins $cell/X]
      foreach corner {slow fast} {
        dict set holds shift,$corner [hold_through $pin $corner]
      }
      dict for {key hold} $holds {
        set spare [expr {[lindex $hold 0] - $::trim_margin}]
        if {![dict exists $budget $key] || $spare < [dict get $budget $key]} {
          dict set budget $key $spare
        }
      }
      lappend entries [list $setup_delay $cell $holds]
    }
    set removed [dict create]
    set gained 0.0
    foreach entry [lsort -real -decreasing -index 0 $entries] {
      lassign $entry setup_delay cell holds
      if {$gained >= $deficit} break
      set fits 1
      if {$cell ni $chosen} {
        dict for {key hold} $holds {
          set total [expr {([dict exists $removed $key] ? [dict get $removed $key] : 0.0) + [lindex $hold 1]}]
          if {$total > [dict get $budget $key]} {
            set fits 0
          }
        }
      }
      if {!$fits} continue
      if {$cell ni $chosen} {
        lappend chosen $cell
      }
      dict for {key hold} $holds {
        dict set removed $key [expr {([dict exists $removed $key] ? [dict get $removed $key] : 0.0) + [lindex $hold 1]}]
      }
      set gained [expr {$gained + $setup_delay}]
    }
    note [format "trim: %s misses by %.3f ns with %d delay cells, %.3f ns of them removed" \
      $endpoint $deficit [llength $entries] $gained]
  }
  return $chosen
}

# A delay cell comes out and its loads move to its input net, whose wire goes, to be routed again
proc remove_delay_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no delay cell $name"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {[llength [$output getBTerms]]} {
    error "delay cell $name drives a port"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}

# Hold in scan shift: the tester's inputs against the clk pin, and the chains
if {$eco_step eq "shift"} {
  note [slack_line shift before]
  set trimmed [trim_choice]
  if {![llength $trimmed] && [sta::worst_slack_cmd min] >= 0} {
    note "shift: nothing to repair, route.odb passes through unchanged"
    file copy -force $routed_db $shift_db
    exit
  }
  remove_fillers
  global_route -start_incremental
  set masters [instance_masters]
  foreach cell $trimmed {
    remove_delay_cell $cell
  }
  note "trim: [llength $trimmed] delay cells removed: $trimmed"
  note [slack_line shift "after the trim"]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
  set changed [legalize_changed $masters]
  global_route -end_incremental -congestion_report_file [file join $report_dir congestion_eco_shift.rpt]
  note [slack_line shift "after, changed nets estimated"]
  note "shift: [llength $changed] cells changed: $changed"
  write_db $shift_db
  exit
}

# Setup, capacitance and hold in the functional mode, then the routing of the changed nets
set checksums [dict create]
set stream [open $wires_file]
while {[gets $stream line] >= 0} {
  dict set checksums {*}$line
}
close $stream

# Nets that the shift step changed have lost their wires. They keep the parasitics of the routed
# database, where those still fit (STA-1651 names the pins that no longer do), and a new buffer's own net
# has none; the extraction at the end judges them. A placement estimate of single nets crashes this
# version of the estimator.
set routed_nets {}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  } else {
    lappend routed_nets $net
  }
}
set changed [changed_wires $checksums $routed_nets]
if {[llength $changed] > 0} {
  error "[llength $changed] routed nets differ from route.odb before any change: [lrange $changed 0 9]"
}

# With both corners in one session the result port's hold carries the slow corner's latency, as in
# global routing. Sign-off judges that port one corner at a time.
set_false_path -hold -to [get_ports {res_data[*] res_valid}]
set_false_path -hold -from [get_ports res_ready]
note [slack_line func before]

# Pins over their capacitance limit
utl::teeStringBegin
report_check_types -max_capacitance -violators
set cap_report [utl::teeStringEnd]
set over_cap {}
foreach line [split $cap_report \n] {
  if {![string match {*(VIOLATED)} $line]} continue
  if {![regexp {^(\S+)/\S+\s} $line -> name]} {
    error "unread capacitance line: $line"
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name of the capacitance report"
  }
  if {![[$inst getMaster] isPad]} {
    lappend over_cap $inst
  }
}

# Pins over their slew limit: the net's driver is sized up like a capacitance miss. An SRAM input 203 um
# from a sg13g2_buf_1, with its antenna diode, reached 0.610 ns against the macro's 0.595 on run 18.
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
foreach line [split $slew_report \n] {
  if {![string match {*(VIOLATED)} $line]} continue
  if {![regexp {^(\S+)\s} $line -> name]} {
    error "unread slew line: $line"
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "no pin $name of the slew report"
  }
  set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$load eq "NULL"} {
    error "no instance of $name in the database"
  }
  if {[[$load getMaster] isPad]} continue
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $drivers] != 1} {
    error "slew miss at $name: [llength $drivers] drivers on its net"
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $drivers]]]
  if {$inst eq "NULL"} {
    error "no instance driving $name"
  }
  if {![[$inst getMaster] isPad]} {
    lappend over_cap $inst
    note "func: slew [lrange $line 1 2] at $name"
  }
}
# Drivers within 15% of their capacitance limit are sized up too, by the net's largest total capacitance over
# the corners and edges. The check above takes the figure that the timing uses, and a net can come back larger
# after this step's routing: a net that is routed again or moves over a changed cell can take a longer path,
# and a kept net takes coupling from a changed net routed beside it. On the trial build of 1e7d20c, place27096
# (sg13g2_buf_1), 600 um from its loads, had 0.3000 to 0.3002 pF before the ECO and came out at 0.3025 pF. On
# run 33, with a 3% margin, net29693 of place29694 (sg13g2_buf_1) kept its wire but took 0.041 pF of coupling
# from a net routed beside it, 15.5% of its 0.264 pF, and came out at 0.305 pF against its 0.3 pF limit;
# sign-off's electrical check failed both. On run 33's routed extraction 13 drivers stood within 15% of their
# limit, all sg13g2_buf_1 long-wire buffers. The limits are the standard cells' own, read from their Liberty.
set cap_margin 0.15
array set cap_limit {}
foreach lib $lib_files(slow) {
  if {![string match *sg13g2_stdcell* [file tail $lib]]} continue
  set stream [open $lib]
  set cell ""
  set port ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} continue
    if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> port]} continue
    if {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && $cell ne ""} {
      set cap_limit($cell/$port) $value
    }
  }
  close $stream
}
if {[array size cap_limit] == 0} {
  error "no capacitance limit read from the standard cell Liberty"
}
set near_cap 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      break
    }
  }
  if {$driver eq ""} continue
  set key [[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]
  if {![info exists cap_limit($key)]} continue
  utl::redirectStringBegin
  report_net -digits 4 [$net getName]
  set report [utl::redirectStringEnd]
  # One figure, or the least and the most over the corners
  set number {[0-9.]+(?:[eE][+-]?[0-9]+)?}
  if {![regexp "Total capacitance:\\s*($number)(?:-($number))?\\s" $report -> low high]} {
    error "no total capacitance for net [$net getName]: $report"
  }
  set total [expr {$high ne "" ? $high : $low}]
  if {$total > (1.0 - $cap_margin) * $cap_limit($key)} {
    lappend over_cap [$driver getInst]
    incr near_cap
    note [format "func: %s at %.4f pF, within %.0f%% of its limit %.3f" [[$driver getInst] getName] $total \
      [expr {100 * $cap_margin}] $cap_limit($key)]
  }
}
note "func: $near_cap drivers within [expr {round(100 * $cap_margin)}]% of their capacitance limit"

if {$unrouted == 0 && [llength $over_cap] == 0 && [sta::worst_slack_cmd max] >= 0
    && [sta::worst_slack_cmd min] >= 0} {
  note "func: nothing to repair, route.odb passes through unchanged"
  file copy -force $routed_db $eco_db
  exit
}

remove_fillers
global_route -start_incremental
set masters [instance_masters]

# Capacitance and slew misses on core cells: the driver takes the next drive strength of its family. The
# output pads are left out, since their board load is judged against their delay tables.
foreach inst [lsort -unique $over_cap] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
    error "no drive strength in the name of [$inst getName] ($master)"
  }
  set stronger {}
  foreach cell [get_lib_cells */${family}_*] {
    set name [get_name $cell]
    if {![regexp {_(\d+)$} $name -> size] || $size <= $drive} continue
    if {[lsearch -exact [lmap pattern $dont_use_cells { string match $pattern $name }] 1] < 0} {
      lappend stronger [list $size $name]
    }
  }
  if {[llength $stronger] == 0} {
    note "func: no stronger cell than $master for [$inst getName]"
    continue
  }
  set name [lindex [lsort -integer -index 0 $stronger] 0 1]
  replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$name] 0]
  note "func: [$inst getName] from $master to $name for its load or slew"
}

# Sizing first; buffers only where sizing cannot close a path. Delay cells stay as they are: the setup
# repair would take a faster buffer for one, and scan shift, which this session does not time, relies on
# its delay (spi_mosi lost 0.11 ns of shift hold that way on run 8).
set delay_cells [get_cells -filter "ref_name =~ sg13g2_dlygate*" *]
set_dont_touch $delay_cells
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap"
if {1e9 * [sta::worst_slack_cmd max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer"
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
unset_dont_touch $delay_cells
set changed [legalize_changed $masters]
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_eco.rpt]
note [slack_line func "after, changed nets estimated"]
note "func: [llength $changed] cells changed: $changed"
report_check_types -max_capacitance -violators

set route_cells [dict create]
set stream [open $cells_file]
while {[gets $stream line] >= 0} {
  dict set route_cells {*}$line
}
close $stream
route_changed_nets $checksums $route_cells eco

write_db $eco_db

# Timing of the result on its own extraction; nothing is written after this
extract_corners [file join $eco_dir eco]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $eco_dir eco_$corner.spef]
}
note [slack_line func "after, extracted"]
report_check_types -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 > [file join $report_dir eco_setup.rpt]
report_checks -path_delay min -group_path_count 5 > [file join $report_dir eco_hold.rpt]
