source [file join [file dirname [info script]] scan_chains.tcl]

# supplies of the buffers that timing-driven placement added, and of the lockup latch
global_connect
