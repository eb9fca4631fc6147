# candidate: the four pairs in the corners with the base's 35 um channel, and the tables in the
# middle band just below the north pairs
source [file join [file dirname [info script]] plan.tcl]
set bank_arrangement corners
set bank_channel 35.0
set table_place below_pairs
set check_gap_blockages 0
