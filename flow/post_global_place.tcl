# After global placement

# Join the port buffers to the supply nets
global_connect

source [file join [file dirname [info script]] hold_units.tcl]
source [file join [file dirname [info script]] capture_flops.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
