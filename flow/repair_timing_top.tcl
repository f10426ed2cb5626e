# Top setup and hold repair, with the top's legalizing window
source [file dirname [info script]]/top_legalize.tcl
source [file dirname [info script]]/repair_timing.tcl
