source [file join [file dirname [info script]] setup.tcl]
set reports $::env(REPORTS)
set prefix $::env(REPORT_PREFIX)

read_db $::env(DATABASE)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# constraints that match nothing
# Every object query of the constraint files is run again on the design. The sign-off helper
# that the files source is not the project's and is left out.
set queries 0
set empty {}
set files [list $::env(SDC)]
while {[llength $files]} {
  set files [lassign $files file]
  set text [read [set channel [open $file]]]
  close $channel
  foreach {match sourced} [regexp -all -inline {source\s+\[file join \[file dirname \[info script\]\] ([^\]]+)\]} $text] {
    lappend files [file join [file dirname $file] $sourced]
  }
  foreach {match kind pattern} [regexp -all -inline {get_(ports|pins|cells|clocks|nets|lib_cells)\s+(\{[^\}]*\}|[^\s\]]+)} $text] {
    foreach item [string trim $pattern "{}"] {
      incr queries
      if {![llength [get_$kind -quiet $item]]} {
        lappend empty "$file: get_$kind $item"
      }
    }
  }
}
puts "constraints: $queries object queries, [llength $empty] empty"
foreach line $empty {
  puts "constraints: matches nothing: $line"
}

# unconstrained endpoints and unclocked registers
# An endpoint that only a set_max_delay from an unclocked port reaches counts as constrained
# when a path to it is found.
check_setup -verbose > $reports/${prefix}_check_setup.rpt
set unconstrained {}
set spare_endpoints 0
set listing 0
foreach line [split [read [set channel [open $reports/${prefix}_check_setup.rpt]]] "\n"] {
  if {[regexp {unconstrained endpoints|unclocked register/latch pins} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
    # Spare flops are left out, because they have no clock and no load until an ECO uses one.
    if {[string match spare_* $pin]} {
      incr spare_endpoints
      continue
    }
    set endpoint [get_pins -quiet $pin]
    if {![llength $endpoint]} {
      set endpoint [get_ports -quiet $pin]
    }
    if {![llength $endpoint] || ![llength [find_timing_paths -to $endpoint]]} {
      lappend unconstrained $pin
    }
  } else {
    set listing 0
  }
}
close $channel
puts "constraints: [llength $unconstrained] unconstrained endpoints, $spare_endpoints pins of spare cells left out"
foreach pin $unconstrained {
  puts "constraints: unconstrained: $pin"
}

# timing
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/${prefix}_hold.rpt
set summary [open $reports/${prefix}_summary.rpt w]
puts $summary [format "setup_slack %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_slack %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns %.1f" [sta::total_negative_slack -min]]
puts $summary "empty_queries [llength $empty]"
puts $summary "unconstrained_endpoints [llength $unconstrained]"
close $summary
report_design_area

# Each mode holds scan_en constant and so leaves some scan paths untimed. Endpoints are held to
# account on the layout's own constraints, where scan_en is free and every path is live.
set require_constrained [expr {[info exists ::env(REQUIRE_CONSTRAINED)] && $::env(REQUIRE_CONSTRAINED)}]
if {[llength $empty] || ($require_constrained && [llength $unconstrained])} {
  error "constraints: [llength $empty] empty queries, [llength $unconstrained] unconstrained endpoints"
}
