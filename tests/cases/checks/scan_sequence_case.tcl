#!/usr/bin/env tclsh
# Bad copies of the tester's scan sequence for the flush's failure cases: chain 3 one flop short, and
# the flush data block left out
# Usage: tclsh tests/cases/checks/scan_sequence_case.tcl SEQUENCE.txt OUTPUT_FOLDER

lassign $argv sequence out
set handle [open $sequence]
set text [read $handle]
close $handle
file mkdir $out

if {![regexp -line {^chain 3 (\d+)$} $text line length]} {
  puts "scan_sequence_case: no chain 3 line in $sequence"
  exit 1
}
set handle [open [file join $out short_chain.txt] w]
puts -nonewline $handle [string map [list $line "chain 3 [expr {$length - 1}]"] $text]
close $handle

set block [string first "begin flush_data" $text]
if {$block < 0} {
  puts "scan_sequence_case: no flush data in $sequence"
  exit 1
}
set handle [open [file join $out no_flush_data.txt] w]
puts -nonewline $handle [string range $text 0 [expr {$block - 1}]]
close $handle
puts "scan_sequence_case: wrote short_chain.txt (chain 3 of [expr {$length - 1}]) and no_flush_data.txt in $out"
