source [file join [file dirname [info script]] setup.tcl]

read_db $::env(DATABASE)
set_routing_layers -signal M2-M7 -clock M2-M7

# A trial global route of the placed design, kept only for its congestion figures.
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS)/place_congestion.rpt
