# After global routing: mend data slews and scan-port hold, then repair timing
source [file join [file dirname [info script]] grt_mend.tcl]
source [file join [file dirname [info script]] grt_repair.tcl]
