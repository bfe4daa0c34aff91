# After global placement without the pins

source [file join [file dirname [info script]] hold_fifo.tcl]
source [file join [file dirname [info script]] hold_estimates.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
