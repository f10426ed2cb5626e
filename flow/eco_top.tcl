# Top ECO edits, with the top's legalizing window
source [file dirname [info script]]/top_legalize.tcl
source [file dirname [info script]]/eco.tcl
