# Repair of the grade on its clock tree: release 1.3's stage, with the tree's cells kept out of the list fence and
# the fence members brought back inside it before the legalization (legalize.tcl)
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] .. .. flow repair.tcl]
