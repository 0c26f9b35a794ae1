# Functional mode: frames in, records out, host access over SPI
source [file join [file dirname [info script]] functional.tcl]
