# candidate: stacked pairs on each side with a 32 um channel, the tables flush with the north
# edge in the centre column
source [file join [file dirname [info script]] plan.tcl]
