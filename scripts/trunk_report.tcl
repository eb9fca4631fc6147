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
set max_local_insertion 340.0
set max_skew 80.0
set max_loop_offset 10.0
set min_gated_share 0.90

# local and port gates by region
# A local or port gate belongs to the region of the unit that holds it, as in the testbench's
# census, and the drain and classifier regions hold none in this release.
set unit_regions {
  u_input0 input u_input1 input u_router input
  u_bank0 banks u_bank1 banks u_bank2 banks u_bank3 banks u_bank4 banks u_bank5 banks u_bank6 banks u_bank7 banks
  u_drain drain u_divider drain u_rotator drain
  u_classifier classifier u_result_fifo classifier
}
set expected_local {input 12 banks 64 drain 0 classifier 0}
set loop_stages {read_data result behind1 behind2}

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

# sinks below a net through clock buffers, the gates met on the way and the nets passed
proc walk {net} {
  set sinks {}
  set gates_met {}
  set passed {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    lappend passed [$current getName]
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
  return [list $sinks $gates_met $passed]
}

# sinks below a net through clock buffers and every gate
proc sinks_below {net} {
  lassign [walk $net] sinks inner
  while {[llength $inner]} {
    set inner [lassign $inner gate]
    set out [[$gate findITerm GCLK] getNet]
    if {$out eq "NULL"} { continue }
    lassign [walk $out] more deeper
    lappend sinks {*}$more
    lappend inner {*}$deeper
  }
  return $sinks
}

# source of a clock pin, back through buffers and inverters: a gate output, a port or another cell
proc trace_back {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ni $path} {
    lappend path $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $path]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      return [list gate $inst $path]
    }
    if {![passes_clock $inst]} {
      return [list cell [$inst getName] $path]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list open "" $path]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] { incr loads [$iterm isInputSignal] }
  return $loads
}

set arrivals {}
proc arrival {pin} {
  global arrivals
  if {![dict exists $arrivals $pin]} {
    dict set arrivals $pin [get_property [get_pins $pin] arrival_max_rise]
  }
  return [dict get $arrivals $pin]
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

proc count_flops {pins} {
  set flops 0
  foreach pin $pins { incr flops [is_flop $pin] }
  return $flops
}

proc short_name {inst} {
  return [string map {\\ {}} [regsub {\.u_icg$} [$inst getName] {}]]
}

# trunk
# The trunk runs from the clock pin through single buffers to its end, where the taps and the
# gates that take the trunk end directly branch off.
set core_net [[$block findBTerm clk_core] getNet]
set trunk_end $core_net
set trunk_nets [list [$core_net getName]]
while {[load_count $trunk_end] == 1} {
  set load ""
  foreach iterm [$trunk_end getITerms] {
    if {[$iterm isInputSignal]} { set load [$iterm getInst] }
  }
  if {![passes_clock $load]} { break }
  set trunk_end [[$load findITerm Y] getNet]
  lappend trunk_nets [$trunk_end getName]
}
set net_roles {}
foreach name $trunk_nets { dict set net_roles $name trunk }

set gate_insts [lindex [walk $core_net] 1]
set gate_names {}
foreach inst $gate_insts { lappend gate_names [$inst getName] }
set regional_names {}
foreach gate $gates { lappend regional_names u_gate_$gate.u_icg }
if {[lsort $gate_names] ne [lsort $regional_names]} {
  fail "clk_core reaches [llength $gate_names] gates ([join $gate_names {, }]), not the four regional gates alone"
}

# Each branch of the trunk end carries one regional gate alone or the ungated sinks alone. A
# gate on the trunk end itself is a branch of its own.
set free_taps 0
foreach iterm [$trunk_end getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set inst [$iterm getInst]
  if {[passes_clock $inst]} {
    lassign [walk [[$inst findITerm Y] getNet]] sinks met passed
  } elseif {[is_gate $inst]} {
    lassign [list {} [list $inst] {}] sinks met passed
  } else {
    lassign [list [list "[$inst getName]/[[$iterm getMTerm] getName]"] {} {}] sinks met passed
  }
  if {[llength $sinks]} {
    incr free_taps
    foreach name $passed { dict set net_roles $name "ungated tap" }
    if {![passes_clock $inst]} {
      fail "ungated sink [lindex $sinks 0] sits on the trunk end [$trunk_end getName]"
    }
    foreach gate $met {
      fail "gate [$gate getName] shares its tap with [llength $sinks] ungated sinks"
    }
  } elseif {[llength $met] > 1} {
    fail "gates [join [lmap gate $met {$gate getName}] {, }] share one tap"
  } elseif {[llength $met]} {
    foreach name $passed { dict set net_roles $name "tap of [[lindex $met 0] getName]" }
  } else {
    fail "tap [$inst getName] of the trunk end reaches no gate and no sink"
  }
}
if {$free_taps != 1} {
  fail "the ungated sinks hang on $free_taps taps of the trunk end [$trunk_end getName], not one"
}

# regional gates
set branches {}
set all_gated {}
foreach gate $gates {
  set inst [$block findInst u_gate_$gate.u_icg]
  if {$inst eq "NULL"} {
    fail "gate u_gate_$gate.u_icg is missing"
    continue
  }
  lassign [trace_back [$inst findITerm CLK]] kind source
  if {$kind eq "gate"} {
    fail "gate u_gate_$gate is fed through gate [$source getName]"
  } elseif {$kind eq "open"} {
    fail "gate u_gate_$gate has an undriven clock pin"
  } elseif {$kind ne "port" || $source ne "clk_core"} {
    fail "gate u_gate_$gate takes its clock from $kind $source, not from the clk_core trunk"
  }
  set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
  set inner [lindex [walk [[$inst findITerm GCLK] getNet]] 1]
  if {[llength $inner] && $gate ni {input banks}} {
    fail "gate u_gate_$gate drives [llength $inner] further gates"
  }
  dict set branches $gate $sinks
  lappend all_gated {*}$sinks
}

# Sinks below a stray gate on the ungated tree count as ungated.
set gated_set {}
foreach pin $all_gated { dict set gated_set $pin 1 }
set all_core [sinks_below $core_net]
set free_sinks {}
foreach pin $all_core {
  if {![dict exists $gated_set $pin]} { lappend free_sinks $pin }
}
dict set branches ungated $free_sinks
set gated_flops [count_flops [dict keys $gated_set]]
set free_flops [count_flops $free_sinks]

# local and port gates
# Each is traced from its clock pin back through buffers and inverters, and must reach the
# output of its own region's gate.
set local_gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [$inst getName] ni $regional_names} { lappend local_gates $inst }
}
set local_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $local_gates]
set counts {}
set traced {}
foreach gate $gates {
  dict set counts $gate 0
  dict set traced $gate 0
}
set local_rows {}
foreach inst $local_gates {
  set name [short_name $inst]
  set unit [lindex [split [$inst getName] .] 0]
  if {![dict exists $unit_regions $unit]} {
    fail "gate $name lies outside every region"
    set region none
  } else {
    set region [dict get $unit_regions $unit]
    dict incr counts $region
  }
  set kind [expr {[string match *.u_port_*.u_icg [$inst getName]] ? "port" : "local"}]

  lassign [trace_back [$inst findITerm CLK]] source_kind source path
  set from $source
  if {$region eq "none"} {
    if {$source_kind eq "gate"} { set from [short_name $source] }
  } elseif {$source_kind eq "gate"} {
    set from [short_name $source]
    if {[$source getName] eq "u_gate_$region.u_icg"} {
      dict incr traced $region
    } elseif {[$source getName] in $regional_names} {
      fail "gate $name is clocked from $from, not from u_gate_$region"
    } else {
      fail "gate $name is clocked through local gate $from"
    }
  } elseif {$source_kind eq "port" && $source eq "clk_core"} {
    set join ""
    foreach net $path {
      if {[dict exists $net_roles [$net getName]] || [load_count $net] > 1} {
        set join [$net getName]
        break
      }
    }
    set role [expr {[dict exists $net_roles $join] ? [dict get $net_roles $join] : "tree"}]
    fail "gate $name is clocked from the ungated clk_core at $join ($role), not from u_gate_$region"
  } elseif {$source_kind eq "port"} {
    fail "gate $name is clocked from $source, not from u_gate_$region"
  } elseif {$source_kind eq "open"} {
    set from undriven
    fail "gate $name has an undriven clock pin"
  } else {
    set from "$source_kind $source"
    fail "gate $name takes its clock from $source_kind $source, not from u_gate_$region"
  }

  set out [[$inst findITerm GCLK] getNet]
  set sinks [expr {$out eq "NULL" ? {} : [sinks_below $out]}]
  if {![llength $sinks]} {
    fail "gate $name drives no sinks"
    lappend local_rows [list $name $region $kind $from {} 0 0 0 0 0 0]
    continue
  }
  lassign [spread $sinks] low mean high
  set setup [get_property [get_pins [$inst getName]/ENA] slack_max]
  set hold [get_property [get_pins [$inst getName]/ENA] slack_min]
  set clock [arrival [$inst getName]/CLK]
  lappend local_rows [list $name $region $kind $from $sinks $low $mean $high $setup $hold $clock]
  if {$setup < 0} { fail "enable of $name misses setup by [format %.1f [expr -$setup]] ps" }
  if {$hold < 0} { fail "enable of $name misses hold by [format %.1f [expr -$hold]] ps" }
  if {$corner eq "ss" && $high > $max_local_insertion} {
    fail "insertion behind $name reaches [format %.1f $high] ps, over $max_local_insertion ps"
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set expected_total [tcl::mathop::+ {*}[dict values $expected_local]]
set found [tcl::mathop::+ {*}[dict values $traced]]
if {$counts ne $expected_local} {
  set by_region [join [lmap gate $gates {format "%s %d" $gate [dict get $counts $gate]}] ", "]
  set expected_by_region [join [lmap gate $gates {format "%s %d" $gate [dict get $expected_local $gate]}] ", "]
  fail "$total local and port gates ($by_region), not $expected_total ($expected_by_region)"
}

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
  set flops [count_flops $sinks]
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

# local and port gates by region
puts ""
puts [format "%-12s %-6s %5s %6s %9s %8s %8s %8s %8s %10s %10s" "local gates" kind gates sinks "per gate" min mean max skew "en setup" "en hold"]
foreach gate $gates {
  foreach kind {local port} {
    set rows [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $local_rows $gate] $kind]
    set rows [lsearch -all -inline -not -index 4 $rows {}]
    if {![llength $rows]} { continue }
    set sizes [lmap row $rows {llength [lindex $row 4]}]
    set pins [concat {*}[lmap row $rows {lindex $row 4}]]
    lassign [spread $pins] low mean high
    set setup [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 8}]]
    set hold [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 9}]]
    puts [format "%-12s %-6s %5d %6d %9s %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f" $gate $kind [llength $rows] [llength $pins] \
      "[tcl::mathfunc::min {*}$sizes]-[tcl::mathfunc::max {*}$sizes]" $low $mean $high [expr $high - $low] $setup $hold]
  }
}
if {![llength $local_rows]} {
  puts "no local or port gates"
}
set by_region [join [lmap gate $gates {format "%s %d of %d" $gate [dict get $traced $gate] [dict get $counts $gate]}] ", "]
puts "\nlocal and port gates clocked from their own region's gate: $found of $total ($by_region)"

# loop and write-behind offsets
# A bank's read-data, result and both write-behind registers close the accumulate loop and its
# forwarding, so their gates must deliver the edge together.
puts ""
puts [format "%-6s %10s %10s %10s %10s %8s" bank {*}$loop_stages offset]
set missing {}
for {set bank 0} {$bank < 8} {incr bank} {
  set means {}
  foreach stage $loop_stages {
    set row [lsearch -inline -index 0 $local_rows u_bank$bank.u_local_$stage]
    if {$row eq "" || ![llength [lindex $row 4]]} { continue }
    dict set means $stage [lindex $row 6]
  }
  if {[dict size $means] < [llength $loop_stages]} {
    lappend missing $bank
    continue
  }
  set values [dict values $means]
  set offset [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts [format "%-6d %10.1f %10.1f %10.1f %10.1f %8.1f" $bank {*}$values $offset]
  if {$offset > $max_loop_offset} {
    fail "bank $bank loop gates [format %.1f $offset] ps apart, over $max_loop_offset ps"
  }
}
if {[llength $missing]} {
  puts "banks without all four loop gates: [join $missing {, }]"
  fail "banks [join $missing {, }] lack some of the loop gates u_local_[join $loop_stages {, u_local_}]"
}

# domains
puts ""
puts [format "%-12s %6s %8s %8s %8s" clock sinks min max skew]
foreach clock {clk_core clk_fab clk_ring} {
  if {$clock eq "clk_core"} {
    set sinks $all_core
  } else {
    set sinks [sinks_below [[$block findBTerm $clock] getNet]]
  }
  lassign [spread $sinks] low mean high
  set skew [expr $high - $low]
  puts [format "%-12s %6d %8.1f %8.1f %8.1f" $clock [llength $sinks] $low $high $skew]
  if {$skew > $max_skew} { fail "$clock skew [format %.1f $skew] ps over $max_skew ps" }
  if {$corner eq "ss"} {
    if {$high > $max_insertion} { fail "$clock insertion [format %.1f $high] ps over $max_insertion ps" }
    if {$clock eq "clk_core" && $low < $min_insertion} { fail "clk_core insertion [format %.1f $low] ps under $min_insertion ps" }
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

# each local and port gate
if {[llength $local_rows]} {
  puts "\nLocal and port gates, corner $corner\n"
  puts [format "%-40s %-10s %-5s %-22s %5s %8s %8s %8s %8s %8s %10s %10s" gate region kind from sinks clock min mean max skew "en setup" "en hold"]
}
foreach row $local_rows {
  lassign $row name region kind from sinks low mean high setup hold clock
  if {![llength $sinks]} {
    puts [format "%-40s %-10s %-5s %-22s %5d" $name $region $kind $from 0]
    continue
  }
  puts [format "%-40s %-10s %-5s %-22s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f" $name $region $kind $from [llength $sinks] \
    $clock $low $mean $high [expr $high - $low] $setup $hold]
}

# arrivals by bank and SRAM lead
set arrival_in_report 1
set arrival_source "[file tail $::env(TRUNK_DEF)], parasitics [expr {[info exists ::env(TRUNK_SPEF)] && $::env(TRUNK_SPEF) ne "" ? [file tail $::env(TRUNK_SPEF)] : "placement"}]"
puts ""
source [file join [file dirname [info script]] bank_arrivals.tcl]
foreach message $arrival_failures { fail $message }

# release targets
# These are the aims of the balanced tree and are reported only, so they leave PASS and FAIL
# to the limits above.
proc target {figure limit text {note ""}} {
  set verdict [expr {$figure <= $limit ? "target met" : "target missed"}]
  puts [string trimright [format "%-44s %8.1f ps, at most %5.1f ps: %-13s %s" $text $figure $limit $verdict $note]]
}
set skew_targets {ss 40.0 ff 30.0}
set latest_target 330.0
set loop_target 10.0
puts "\nRelease targets, corner $corner\n"
if {[info exists core_skew]} {
  target $core_skew [dict get $skew_targets $corner] "clk_core skew, SRAM lead included"
  if {$corner eq "ss"} {
    target $core_high $latest_target "clk_core latest sink" "([plain $core_last])"
  }
} else {
  puts "clk_core skew and latest sink: not measured"
}
for {set bank 0} {$bank < 8} {incr bank} {
  if {[dict exists $bank_figures $bank]} {
    target [lindex [dict get $bank_figures $bank] 3] $loop_target "bank $bank loop and write-behind gates apart"
  } else {
    puts "bank $bank loop and write-behind gates: not measured"
  }
}

if {[llength $failures]} {
  puts "\nFAIL"
  foreach message $failures { puts "  $message" }
  exit 1
}
puts "\nPASS"
exit 0
