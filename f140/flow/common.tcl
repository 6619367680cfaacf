# Views, settings and checks of the 140 MHz grade: release 1.3's, with the grade's settings on top
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]
