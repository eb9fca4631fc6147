proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "power_ratio: $name is not set"
    exit 1
  }
  return $default
}

proc must_read {path} {
  if {![file readable $path]} {
    puts "power_ratio: cannot read $path"
    exit 1
  }
  return $path
}

# views
suppress_message STA 1212
foreach lef [setting POWER_LEFS] {
  read_lef [must_read $lef]
}
foreach lib [setting POWER_LIBS] {
  read_liberty [must_read $lib]
}

# design and parasitics
set layout [setting POWER_DEF none]
set parasitics [setting POWER_SPEF none]
if {$layout ne "none"} {
  read_def [must_read $layout]
} else {
  read_verilog [must_read [setting POWER_NETLIST]]
  link_design [setting POWER_TOP pacc_slice]
}
if {$parasitics ne "none"} {
  set ::clock_tree_built 1
  source [must_read [setting POWER_SDC]]
  read_spef [must_read $parasitics]
  set wires "extracted"
} elseif {$layout ne "none"} {
  source [must_read [setting POWER_SDC]]
  source [must_read [setting POWER_RC]]
  estimate_parasitics -placement
  set wires "estimated from placement"
} else {
  source [must_read [setting POWER_SDC]]
  set wires "none"
}

# Pins that a dump leaves out would keep the activity of the window read before, so each
# window must cover nearly every pin.
proc window_power {name dump scope} {
  sta::redirect_string_begin
  read_vcd -scope $scope [must_read $dump]
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated]
      || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "power_ratio: no activity annotation read for $dump"
    puts $annotation
    exit 1
  }
  set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  if {$share < 95.0} {
    puts [format "power_ratio: %s covers %.1f%% of the pins under %s" $dump $share $scope]
    exit 1
  }

  # groups: total, sequential, combinational, clock, macro, pad; each internal, switching,
  # leakage, total
  set groups [sta::design_power [sta::cmd_scene]]
  if {[llength $groups] != 24} {
    puts "power_ratio: unexpected power groups: $groups"
    exit 1
  }
  set totals {}
  foreach index {3 7 11 15 19 23} {
    lappend totals [lindex $groups $index]
  }
  lassign $totals total sequential combinational clock macro pad
  set parts [expr {$sequential + $combinational + $clock + $macro + $pad}]
  if {$total <= 0.0 || abs($parts - $total) > 1e-6 * $total} {
    puts "power_ratio: power groups do not add up: $totals"
    exit 1
  }
  set cells [expr {$total - $macro - $pad}]
  set leakage [expr {[lindex $groups 2] - [lindex $groups 18] - [lindex $groups 22]}]
  puts [format "%-10s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %5.1f%%" $name \
    [expr {1e3 * $sequential}] [expr {1e3 * $combinational}] [expr {1e3 * $clock}] \
    [expr {1e3 * $cells}] [expr {1e3 * $leakage}] [expr {1e3 * $macro}] [expr {1e3 * $total}] $share]
  return $cells
}

set scope [setting POWER_SCOPE]
puts "wires: $wires"
puts [format "%-10s %8s %8s %8s %8s %8s %8s %8s  %6s" window seq comb clock cells leakage macros total pins]
puts [format "%-10s %8s %8s %8s %8s %8s %8s %8s  %6s" "" mW mW mW mW mW mW mW annotated]
set idle [window_power idle [setting POWER_IDLE_VCD] $scope]
set load [window_power workload [setting POWER_LOAD_VCD] $scope]

set limit [setting POWER_LIMIT 15]
set ratio [expr {100.0 * $idle / $load}]
puts [format "FIGURE idle_power_pct %.2f" $ratio]
puts [format "idle standard-cell power %.3f mW is %.2f%% of full load %.3f mW, limit %s%%" \
  [expr {1e3 * $idle}] $ratio [expr {1e3 * $load}] $limit]
if {$ratio > $limit} {
  puts "IDLE POWER FAIL"
  exit 1
}
puts "IDLE POWER PASS"
