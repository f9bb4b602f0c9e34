# After the first global placement

source [file join [file dirname [info script]] read_capture.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
