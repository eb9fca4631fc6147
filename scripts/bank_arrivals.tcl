# The trunk report sources this file on its own loaded layout and sets arrival_in_report, so
# that the tables land in its report and a missing group fails it.
if {![info exists arrival_in_report]} {
  set corner $::env(CORNER)
  set database $::env(DATABASE)
  set parasitics $::env(PARASITICS)

  # layout and timing views
  # The router's .odb is written at a newer schema than OpenROAD reads, so a DEF with its LEFs
  # stands in for it there.
  if {[file extension $database] eq ".odb"} {
    read_db $database
  } else {
    foreach lef $::env(LEFS) { read_lef $lef }
    read_def $database
  }
  foreach lib $::env(LIBS) { read_liberty $lib }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # parasitics of the stage
  if {$parasitics eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } elseif {$parasitics eq "global"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    # The hook holds the trunk to M6 with a command that OpenROAD lacks, so there the trunk is
    # routed on M4 to M7 like the other clock nets.
    if {[info exists ::env(TRUNK_HOOK)] && [llength [info commands set_net_routing]]} {
      source $::env(TRUNK_HOOK)
      puts "trunk held to M6 by $::env(TRUNK_HOOK)"
    } else {
      puts "trunk routed on M4 to M7, not held to M6"
    }
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3-M7 0.25
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
  } elseif {[file exists $parasitics]} {
    read_spef $parasitics
  } else {
    error "bank arrivals: parasitics $parasitics are neither placement, global nor a SPEF file"
  }
  set arrival_source "[file tail $database], parasitics [expr {[file exists $parasitics] ? [file tail $parasitics] : $parasitics}]"
}

set block [ord::get_db_block]
set arrival_failures {}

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

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_macro_pin {pin} {
  return [[[[ord::get_db_block] findInst [file dirname $pin]] getMaster] isBlock]
}

proc arrival_fail {message} {
  global arrival_failures
  lappend arrival_failures $message
}

# clk_core sinks
set core_sinks [sinks_below [[$block findBTerm clk_core] getNet]]
set core_set {}
foreach pin $core_sinks { dict set core_set [plain $pin] $pin }

# registers straight on a regional tree, by unit
proc regional_registers {gate} {
  set inst [[ord::get_db_block] findInst u_gate_$gate.u_icg]
  if {$inst eq "NULL"} {
    arrival_fail "regional gate u_gate_$gate is missing"
    return {}
  }
  set registers {}
  foreach pin [lindex [walk [[$inst findITerm GCLK] getNet]] 0] {
    if {![is_macro_pin $pin]} { lappend registers $pin }
  }
  return $registers
}

proc local_group {name} {
  set inst [[ord::get_db_block] findInst $name.u_icg]
  if {$inst eq "NULL"} {
    arrival_fail "gate $name is missing"
    return {}
  }
  set out [[$inst findITerm GCLK] getNet]
  set sinks [expr {$out eq "NULL" ? {} : [sinks_below $out]}]
  if {![llength $sinks]} { arrival_fail "gate $name drives no sinks" }
  global core_set
  set foreign 0
  foreach pin $sinks {
    if {![dict exists $core_set [plain $pin]]} { incr foreign }
  }
  if {$foreign} { arrival_fail "gate $name drives $foreign sinks that clk_core does not reach" }
  return $sinks
}

proc clock_pin {pin} {
  global core_set
  if {[[ord::get_db_block] findITerm $pin] eq "NULL"} {
    arrival_fail "SRAM clock pin $pin is missing"
    return {}
  }
  if {![dict exists $core_set [plain $pin]]} {
    arrival_fail "SRAM clock pin $pin is no clk_core sink"
    return {}
  }
  return [list $pin]
}

# one row per group, and the pins of every row
proc group_rows {rows} {
  set pins {}
  foreach {unit item sinks} $rows {
    if {![llength $sinks]} {
      puts [format "%-28s %-10s %6d" $unit $item 0]
      continue
    }
    lassign [spread $sinks] low mean high
    puts [format "%-28s %-10s %6d %8.1f %8.1f %8.1f" $unit $item [llength $sinks] $low $mean $high]
    lappend pins {*}$sinks
  }
  return $pins
}

set local_stages {input read read_data result behind1 behind2}
set loop_stages {read_data result behind1 behind2}
set bank_registers [regional_registers banks]
set input_registers [regional_registers input]

# banks
puts "Bank arrivals, corner $corner, $arrival_source\n"
puts [format "%-28s %-10s %6s %8s %8s %8s" unit group sinks min mean max]
set bank_figures {}
for {set bank 0} {$bank < 8} {incr bank} {
  set unit u_bank$bank
  set rows {}
  set loop_means {}
  foreach stage $local_stages {
    lappend rows $unit $stage [local_group $unit.u_local_$stage]
  }
  foreach port {rclk wclk} {
    lappend rows $unit $port [clock_pin $unit.u_ram.u_macro/$port]
  }
  set registers [lsearch -all -inline -glob $bank_registers $unit.*]
  if {![llength $registers]} { arrival_fail "bank $bank has no regional registers" }
  lappend rows $unit regional $registers
  set pins [group_rows $rows]
  foreach {name stage sinks} $rows {
    if {$stage in $loop_stages && [llength $sinks]} { lappend loop_means [lindex [spread $sinks] 1] }
  }
  if {[llength $pins] && [llength $loop_means] == [llength $loop_stages]} {
    lassign [spread $pins] low mean high first last
    set offset [expr {[tcl::mathfunc::max {*}$loop_means] - [tcl::mathfunc::min {*}$loop_means]}]
    dict set bank_figures $bank [list $low $high [expr $high - $low] $offset $first $last]
  }
}

puts ""
puts [format "%-6s %8s %8s %8s %8s  %s" bank min max spread loop "earliest / latest"]
for {set bank 0} {$bank < 8} {incr bank} {
  if {![dict exists $bank_figures $bank]} {
    puts [format "%-6d %8s" $bank "incomplete"]
    continue
  }
  lassign [dict get $bank_figures $bank] low high width offset first last
  puts [format "%-6d %8.1f %8.1f %8.1f %8.1f  %s / %s" $bank $low $high $width $offset [plain $first] [plain $last]]
}

# input region
puts ""
puts [format "%-28s %-10s %6s %8s %8s %8s" unit group sinks min mean max]
set rows {}
foreach input {0 1} {
  foreach entry {0 1} {
    lappend rows u_input$input.skid\[$entry\] entry [local_group u_input$input.skid\\\[$entry\\\].u_local_entry]
  }
}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend rows u_router.dispatch\[$bank\] dispatch [local_group u_router.dispatch\\\[$bank\\\].u_local_dispatch]
}
if {![llength $input_registers]} { arrival_fail "the input region has no regional registers" }
lappend rows u_gate_input regional $input_registers
foreach input {0 1} {
  lappend rows u_input$input.u_table clk [clock_pin u_input$input.u_table.u_macro/clk]
}
set input_pins [group_rows $rows]
if {[llength $input_pins]} {
  lassign [spread $input_pins] low mean high first last
  puts [format "\ninput region: min %.1f, max %.1f, spread %.1f ps, earliest %s, latest %s" $low $high [expr $high - $low] [plain $first] [plain $last]]
}

# SRAM lead
# Each input pin of an SRAM is timed against one of its clock pins, which the macro's setup
# arcs name. The lead is the mean arrival of the clk_core registers that launch those inputs
# minus the arrival at the clock pin.
proc related_inputs {inst clock} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  set ports {}
  if {![llength $cell]} { return {} }
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] eq "setup" && [get_name [$arc_set from]] eq $clock} {
      lappend ports [get_name [$arc_set to]]
    }
  }
  set pins {}
  foreach port [lsort -unique $ports] {
    set pin [get_pins -quiet [$inst getName]/$port]
    if {[llength $pin]} { lappend pins {*}$pin }
  }
  return $pins
}

set sram_pins {}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend sram_pins u_bank$bank.u_ram.u_macro/rclk u_bank$bank.u_ram.u_macro/wclk
}
lappend sram_pins u_input0.u_table.u_macro/clk u_input1.u_table.u_macro/clk
set leads {}
puts ""
puts [format "%-32s %6s %10s %8s %8s %8s" "SRAM clock pin" inputs launching mean pin lead]
foreach pin $sram_pins {
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL" || ![llength [clock_pin $pin]]} { continue }
  set inputs [related_inputs $inst [file tail $pin]]
  if {![llength $inputs]} {
    arrival_fail "no timed inputs of $pin"
    continue
  }
  set launching {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[dict exists $core_set $name] && ![is_macro_pin [dict get $core_set $name]]} {
      lappend launching [dict get $core_set $name]
    }
  }
  if {![llength $launching]} {
    puts [format "%-32s %6d %10d" $pin [llength $inputs] 0]
    arrival_fail "no clk_core register launches the inputs of $pin"
    continue
  }
  set mean [lindex [spread $launching] 1]
  set lead [expr {$mean - [arrival $pin]}]
  dict set leads $pin $lead
  puts [format "%-32s %6d %10d %8.1f %8.1f %8.1f" $pin [llength $inputs] [llength $launching] $mean [arrival $pin] $lead]
}

# clk_core overall
if {[llength $core_sinks]} {
  lassign [spread $core_sinks] core_low core_mean core_high core_first core_last
  set core_skew [expr {$core_high - $core_low}]
  puts [format "\nclk_core: %d sinks, min %.1f, max %.1f, skew %.1f ps (SRAM pins included), earliest %s, latest %s" \
    [llength $core_sinks] $core_low $core_high $core_skew [plain $core_first] [plain $core_last]]
} else {
  arrival_fail "clk_core has no sinks"
}

# sink table for the picture
if {[info exists ::env(SINK_TABLE)] && $::env(SINK_TABLE) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $::env(SINK_TABLE) w]
  puts $channel "# written by scripts/bank_arrivals.tcl from $arrival_source, corner $corner"
  set die [$block getDieArea]
  puts $channel [join [list die - [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] "\t"]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    puts $channel [join [list macro [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] "\t"]
  }
  foreach pin $core_sinks {
    set iterm [$block findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    puts $channel [join [list sink [plain $pin] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [format %.2f [arrival $pin]]] "\t"]
  }
  close $channel
}

if {![info exists arrival_in_report]} {
  if {[llength $arrival_failures]} {
    puts "\nFAIL"
    foreach message $arrival_failures { puts "  $message" }
    exit 1
  }
  puts "\ncomplete"
  exit 0
}
