set here [file dirname [info script]]
source [file join $here capture_registers.tcl]
source [file join $here spares.tcl]
source [file join $here scan_chains.tcl]
