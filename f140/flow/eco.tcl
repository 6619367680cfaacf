# ECO round of the grade: release 1.3's round, with the fence members brought back inside their fence before the
# legalization of the new and resized cells (legalize.tcl)
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] .. .. flow eco.tcl]
