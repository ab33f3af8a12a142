# Port buffers and timing repair after the clock tree

source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
