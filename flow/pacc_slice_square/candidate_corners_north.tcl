# candidate: the plan as chosen
source [file join [file dirname [info script]] plan.tcl]
