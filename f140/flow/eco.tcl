# ECO round of the grade: release 1.3's round, with the tree's cells kept out of the list fence and the fence members
# brought back inside it before the legalization of the new and resized cells (legalize.tcl)
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] .. .. flow eco.tcl]
