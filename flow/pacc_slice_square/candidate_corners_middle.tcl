# candidate: the four pairs in the corners with the base's 35 um channel, the tables in the middle
# band just below the north pairs
source [file join [file dirname [info script]] plan.tcl]
set bank_channel 35.0
set table_place below_pairs
