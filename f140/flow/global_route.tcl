# Global routing of the grade: release 1.3's stage, with the fence members brought back inside their fence before
# the legalization after repair (legalize.tcl)
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] .. .. flow global_route.tcl]
