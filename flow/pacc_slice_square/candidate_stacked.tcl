# candidate: two stacked pairs on each side with a 32 um channel and a 14 um gap at mid-height,
# the tables flush with the north edge in the centre column
source [file join [file dirname [info script]] plan.tcl]
set bank_arrangement stacked
set check_gap_blockages 2
