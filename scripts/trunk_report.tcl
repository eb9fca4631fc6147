set corner $::env(TRUNK_CORNER)
foreach lef $::env(TRUNK_LEFS) { read_lef $lef }
foreach lib $::env(TRUNK_LIBS) { read_liberty $lib }
read_def $::env(TRUNK_DEF)
set ::clock_tree_built 1
read_sdc $::env(TRUNK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TRUNK_SPEF)] && $::env(TRUNK_SPEF) ne ""} {
  read_spef $::env(TRUNK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set gates {input banks drain classifier}
set failures {}
set max_insertion 350.0
set min_insertion 270.0
set max_skew 80.0
set min_gated_share 0.90

proc fail {message} {
  global failures
  lappend failures $message
}

proc passes_clock {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|CKINV|INV|HB)} [$master getName]]}]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# sinks below a net through clock buffers, and the gates met on the way
proc walk {net} {
  set sinks {}
  set gates_met {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[passes_clock $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      } elseif {[is_gate $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend gates_met $inst }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $sinks $gates_met]
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc spread {pins} {
  set values {}
  foreach pin $pins { lappend values [list $pin [arrival $pin]] }
  set values [lsort -real -index 1 $values]
  set sum 0.0
  foreach value $values { set sum [expr $sum + [lindex $value 1]] }
  lassign [lindex $values 0] first low
  lassign [lindex $values end] last high
  return [list $low [expr $sum / [llength $values]] $high $first $last]
}

proc is_flop {pin} {
  set inst [[ord::get_db_block] findInst [file dirname $pin]]
  return [expr {![[$inst getMaster] isBlock]}]
}

# clk_core below each gate and on the ungated tap
lassign [walk [[$block findBTerm clk_core] getNet]] free_sinks gate_insts
set gate_names {}
foreach inst $gate_insts { lappend gate_names [$inst getName] }
set gate_count 0
foreach inst [$block getInsts] { incr gate_count [is_gate $inst] }
if {[llength [lsort -unique $gate_names]] != 4 || $gate_count != 4} {
  fail "clk_core reaches [llength $gate_names] of $gate_count gates ([join $gate_names {, }]), not the four regional gates alone"
}

set branches {}
set all_core {}
set gated_flops 0
foreach gate $gates {
  set inst [$block findInst u_gate_$gate.u_icg]
  if {$inst eq "NULL"} {
    fail "gate u_gate_$gate.u_icg is missing"
    continue
  }
  lassign [walk [[$inst findITerm GCLK] getNet]] sinks inner
  if {[llength $inner]} {
    fail "gate u_gate_$gate drives further gates"
  }
  dict set branches $gate $sinks
  lappend all_core {*}$sinks
  foreach pin $sinks { incr gated_flops [is_flop $pin] }

  # a gate hangs alone on its own tap
  set loads 0
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] { incr loads [$iterm isInputSignal] }
  if {$loads != 1} {
    fail "gate u_gate_$gate shares its tap net with [expr $loads - 1] other loads"
  }
}
dict set branches ungated $free_sinks
lappend all_core {*}$free_sinks
set free_flops 0
foreach pin $free_sinks { incr free_flops [is_flop $pin] }

# insertion and skew by region
puts "Clock trunk report, corner $corner\n"
set extremes {}
puts [format "%-12s %6s %6s %8s %8s %8s %8s" region flops macros min mean max skew]
dict for {name sinks} $branches {
  if {![llength $sinks]} {
    fail "region $name has no sinks"
    continue
  }
  lassign [spread $sinks] low mean high first last
  lappend extremes [format "%-12s earliest %s, latest %s" $name $first $last]
  set flops 0
  foreach pin $sinks { incr flops [is_flop $pin] }
  puts [format "%-12s %6d %6d %8.1f %8.1f %8.1f %8.1f" $name $flops [expr [llength $sinks] - $flops] $low $mean $high [expr $high - $low]]
}

puts ""
puts [join $extremes "\n"]

# gates
puts ""
puts [format "%-12s %8s %8s %10s %10s" gate clock delay "en setup" "en hold"]
foreach gate $gates {
  set inst u_gate_$gate.u_icg
  if {[$block findInst $inst] eq "NULL"} { continue }
  set clock [arrival $inst/CLK]
  set delay [expr [arrival $inst/GCLK] - $clock]
  set setup [get_property [get_pins $inst/ENA] slack_max]
  set hold [get_property [get_pins $inst/ENA] slack_min]
  puts [format "%-12s %8.1f %8.1f %10.1f %10.1f" $gate $clock $delay $setup $hold]
  if {$setup < 0} { fail "enable of u_gate_$gate misses setup by [format %.1f [expr -$setup]] ps" }
  if {$hold < 0} { fail "enable of u_gate_$gate misses hold by [format %.1f [expr -$hold]] ps" }
}

# domains
puts ""
puts [format "%-12s %6s %8s %8s %8s" clock sinks min max skew]
foreach clock {clk_core clk_fab clk_ring} {
  if {$clock eq "clk_core"} {
    set sinks $all_core
  } else {
    set sinks [lindex [walk [[$block findBTerm $clock] getNet]] 0]
  }
  lassign [spread $sinks] low mean high
  set skew [expr $high - $low]
  puts [format "%-12s %6d %8.1f %8.1f %8.1f" $clock [llength $sinks] $low $high $skew]
  if {$skew > $max_skew} { fail "$clock skew [format %.1f $skew] ps over $max_skew ps" }
  if {$clock eq "clk_core" && $corner eq "ss"} {
    if {$high > $max_insertion} { fail "clk_core insertion [format %.1f $high] ps over $max_insertion ps" }
    if {$low < $min_insertion} { fail "clk_core insertion [format %.1f $low] ps under $min_insertion ps" }
  }
}

set share [expr double($gated_flops) / ($gated_flops + $free_flops)]
puts [format "\nclk_core flops behind the gates: %d of %d (%.1f%%)" $gated_flops [expr $gated_flops + $free_flops] [expr 100 * $share]]
if {$share < $min_gated_share} { fail "only [format %.1f [expr 100 * $share]]% of clk_core flops are gated" }

# The idle figures are measured by the power check at the typical corner, one for each grade,
# and only quoted here.
if {$corner eq "ss"} {
  foreach {grade log} $::env(TRUNK_IDLE) {
    set idle ""
    if {[file exists $log]} {
      set channel [open $log]
      regexp -line {^idle standard-cell power .*$} [read $channel] idle
      close $channel
    }
    if {$idle eq ""} {
      puts "\nidle power, $grade: not measured for this layout"
    } else {
      puts "\nidle power, $grade: $idle ($log)"
    }
  }
}

if {[llength $failures]} {
  puts "\nFAIL"
  foreach message $failures { puts "  $message" }
  exit 1
}
puts "\nPASS"
exit 0
