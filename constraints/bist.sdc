# Memory BIST mode: the functional clocks, with the macros' BIST ports carrying traffic at the core clock
source [file join [file dirname [info script]] functional.tcl]
