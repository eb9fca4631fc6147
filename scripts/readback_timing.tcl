set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)

# routed netlist, constraints and parasitics
foreach library $::env(READBACK_LIBS) {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design pacc_slice
read_sdc $::env(READBACK_SDC)
read_spef $::env(READBACK_SPEF)

# Tap and filler cells have no timing view and link as black boxes. Every other cell must link.
set black_boxes 0
set unlinked {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER)} [get_property $cell ref_name]]} {
    incr black_boxes
  } else {
    lappend unlinked [get_name $cell]
  }
}
if {[llength $unlinked]} {
  error "readback timing $mode $corner: [llength $unlinked] cells without a timing view, first [lindex $unlinked 0]"
}

# Only drivers of nets without a load may lack parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "readback timing $mode $corner: no parasitic annotation summary"
}
set loaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    error "readback timing $mode $corner: unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] + [llength [get_ports -quiet -of_objects $net]]} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  error "readback timing $mode $corner: [llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
}
if {[llength [all_clocks]] != 3} {
  error "readback timing $mode $corner: [llength [all_clocks]] clocks, not 3"
}

# timing
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  error "readback timing $mode $corner: no constrained path"
}

# The record of the last sign-off of the mode's grade holds its worst setup (func at SS) and
# hold (func at FF).
set record {}
set channel [open $::env(READBACK_RECORD)]
foreach line [split [read $channel] "\n"] {
  lassign [split $line ,] name figure value
  if {$name eq $::env(READBACK_NAME)} {
    dict set record $figure $value
  }
}
close $channel
set compared {}
if {[string match func* $mode] && $corner eq "ss"} {
  set compared [list setup $setup setup_slack_ns]
} elseif {[string match func* $mode] && $corner eq "ff"} {
  set compared [list hold $hold hold_slack_ns]
}
set against ""
if {[llength $compared]} {
  lassign $compared kind slack figure
  if {![dict exists $record $figure] || ![string is double -strict [dict get $record $figure]]} {
    error "readback timing $mode $corner: no $figure in $::env(READBACK_RECORD)"
  }
  set signoff [expr {[dict get $record $figure] * 1000}]
  set against [format " against sign-off %s %+.1f ps" $kind $signoff]
}
puts [format "readback timing %s %s: setup %+.1f ps, hold %+.1f ps%s, 3 clocks, %d unannotated drivers all without loads, %d tap and filler cells unlinked" \
  $mode $corner $setup $hold $against $unannotated $black_boxes]
if {[llength $compared] && abs($slack - $signoff) > $::env(READBACK_TOLERANCE)} {
  error "readback timing $mode $corner: $kind slack differs from sign-off's by more than $::env(READBACK_TOLERANCE) ps"
}
