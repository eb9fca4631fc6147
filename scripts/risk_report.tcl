set corner $::env(RISK_CORNER)
foreach lef $::env(RISK_LEFS) { read_lef $lef }
foreach lib $::env(RISK_LIBS) { read_liberty $lib }
read_def $::env(RISK_DEF)
set ::clock_tree_built 1
read_sdc $::env(RISK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {![file exists $::env(RISK_SPEF)]} {
  error "risk report: no parasitics at '$::env(RISK_SPEF)'"
}
read_spef $::env(RISK_SPEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}
set max_latency 10
set banks {0 1 2 3 4 5 6 7}

proc fail {message} {
  global failures
  lappend failures $message
}

proc cells {pattern} {
  set found [get_cells -quiet $pattern]
  if {![llength $found]} {
    fail "no instance matches $pattern"
  }
  return $found
}

# worst path of a group as {slack startpoint endpoint}, or empty when it has none
# A group given "any" as its start takes every startpoint.
proc worst {from to delay} {
  if {![llength $from] || ![llength $to]} {
    return {}
  }
  set start [expr {$from eq "any" ? {} : [list -from $from]}]
  set best {}
  foreach path [find_timing_paths {*}$start -to $to -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {![llength $best] || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $best
}

# setup and hold of one group, failing on a group with no path or a negative slack
proc group {name from to} {
  set result {}
  foreach delay {max min} check {setup hold} {
    set path [worst $from $to $delay]
    if {![llength $path]} {
      fail "$name: no $check path"
      lappend result {}
      continue
    }
    if {[lindex $path 0] < 0} {
      fail "$name: $check slack [format %.1f [lindex $path 0]] ps"
    }
    lappend result $path
  }
  return $result
}

proc slack_text {path} {
  if {![llength $path]} {
    return "none"
  }
  return [format %.1f [lindex $path 0]]
}

proc path_text {path} {
  if {![llength $path]} {
    return "no path"
  }
  return "[lindex $path 1] to [lindex $path 2]"
}

proc centre {instances} {
  global block dbu
  set x 0.0
  set y 0.0
  foreach instance $instances {
    set box [[sta::sta_to_db_inst $instance] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return [list [expr {$x / [llength $instances]}] [expr {$y / [llength $instances]}]]
}

proc arrival {pins} {
  return [get_property $pins arrival_max_rise]
}

proc lowest {values} {
  set low ""
  foreach value $values {
    if {[string is double -strict $value] && ($low eq "" || $value < $low)} {
      set low $value
    }
  }
  return [expr {$low eq "" ? "none" : [format %.1f $low]}]
}

puts "Risk report, corner $corner\n"

# accumulate loop
# The result register, the two write-behind copies and the read data feed the select and the
# 24-bit add back into the result register within one cycle.
puts "Accumulate loop, bank registers to the result register"
puts [format "%-8s %8s %8s  %s" bank setup hold "worst setup path"]
set loop_setup {}
set loop_hold {}
foreach bank $banks {
  set results [cells [list u_bank$bank.result_word* u_bank$bank.result_near_full*]]
  lassign [group "accumulate u_bank$bank" [cells u_bank$bank.*] $results] setup hold
  puts [format "%-8s %8s %8s  %s" u_bank$bank [slack_text $setup] [slack_text $hold] [path_text $setup]]
  lappend loop_setup [lindex $setup 0]
  lappend loop_hold [lindex $hold 0]
}
puts [format "%-8s %8s %8s\n" worst [lowest $loop_setup] [lowest $loop_hold]]

# drain credit
# The drain issues a pixel when its count of pixels in flight is below twice the FIFO's free
# words, and the free words step by each write and each read step from the synchronizer.
puts "Drain credit, result FIFO free words and the drain's issue"
puts [format "%-34s %8s %8s  %s" path setup hold "worst setup path"]
set credit_setup {}
set credit_hold {}
set free_words [cells u_result_fifo.free_words*]
foreach {name from to} [list \
    "credit compare to the issue" [concat $free_words [cells u_drain.outstanding*]] [cells u_drain.*] \
    "read step to the free words" [cells [list u_result_fifo.u_read_pointer_sync.data_out* u_result_fifo.read_position_seen*]] $free_words] {
  lassign [group "credit, $name" $from $to] setup hold
  puts [format "%-34s %8s %8s  %s" $name [slack_text $setup] [slack_text $hold] [path_text $setup]]
  lappend credit_setup [lindex $setup 0]
  lappend credit_hold [lindex $hold 0]
}
puts [format "%-34s %8s %8s\n" worst [lowest $credit_setup] [lowest $credit_hold]]

# banks gate enable
puts "Banks gate enable"
set register [cells u_sequencer.enable_banks*]
set gate_pin u_gate_banks.u_icg/ENA
set gate [$block findInst u_gate_banks.u_icg]
if {$gate eq "NULL" || [llength $register] != 1} {
  fail "banks gate: u_gate_banks.u_icg or its enable register u_sequencer.enable_banks is missing"
} else {
  lassign [group "banks gate, terms to the enable register" any $register] into_setup into_hold
  lassign [group "banks gate, enable register to ENA" $register [get_pins $gate_pin]] enable_setup enable_hold
  puts [format "%-34s %8s %8s  %s" path setup hold "worst setup path"]
  puts [format "%-34s %8s %8s  %s" "terms to the enable register" \
    [slack_text $into_setup] [slack_text $into_hold] [path_text $into_setup]]
  puts [format "%-34s %8s %8s  %s" "enable register to the gate" \
    [slack_text $enable_setup] [slack_text $enable_hold] [path_text $enable_setup]]
  lassign [centre $register] register_x register_y
  lassign [centre [get_cells u_gate_banks.u_icg]] gate_x gate_y
  puts [format "clock at the enable register %.1f ps, at the gate %.1f ps, %.1f um apart\n" \
    [arrival [get_pins -of_objects $register -filter "is_clock==1"]] [arrival [get_pins u_gate_banks.u_icg/CLK]] \
    [expr {abs($register_x - $gate_x) + abs($register_y - $gate_y)}]]
}

# port-to-bank latency
# The latency monitor in the RTL asserts its bound at every bank write. A simulator may go on
# past a failed assertion and still end with BENCH PASS, so each log is also searched for the
# assertion's name.
puts "Port-to-bank latency, from the latency monitor"
set monitor rtl/latency_monitor.sv
set limit ""
if {[file exists $monitor]} {
  set channel [open $monitor]
  regexp {localparam int LIMIT = (\d+);} [read $channel] -> limit
  close $channel
}
if {$limit eq ""} {
  fail "latency: no LIMIT in $monitor"
} elseif {$limit > $max_latency} {
  fail "latency: the monitor allows $limit cycles, over $max_latency"
}
set runs {}
set logs [expr {[info exists ::env(RISK_BENCH_LOGS)] ? $::env(RISK_BENCH_LOGS) : ""}]
if {![llength $logs]} {
  fail "latency: no bench log given"
}
foreach log $logs {
  if {![file exists $log]} {
    fail "latency: bench log $log is missing"
    continue
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set test [file rootname [file tail $log]]
  regexp -line {^test (\S+)} $text -> test
  if {![regexp -line {^BENCH PASS$} $text]} {
    fail "latency: bench run $test did not pass ($log)"
  } elseif {[regexp {latency_bound} $text]} {
    fail "latency: bench run $test broke the latency bound ($log)"
  } else {
    lappend runs $test
  }
}
puts "bound asserted at every bank write: $limit cycles"
puts "bench runs passed with the monitor: [llength $runs] of [llength $logs] ([join $runs {, }])"
if {[llength $logs]} {
  puts "logs in [file dirname [lindex $logs 0]]"
}
puts ""

# result FIFO placement
# The FIFO's words sit in the south band by the stream pins, behind the classifier gate.
puts "Result FIFO words and the stream pins"
set stream_pins {}
foreach bterm [$block getBTerms] {
  if {[string match axis_* [$bterm getName]]} {
    lappend stream_pins [$bterm getBBox]
  }
}
if {![llength $stream_pins]} {
  fail "result FIFO: no axis_* pin"
} else {
  set xs {}
  foreach box $stream_pins {
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  set xs [lsort -real $xs]
  puts [format "%-14s %6s  %-24s %s" words flops "x extent, um" "centre, um"]
  puts [format "%-14s %6d  %-24s %s" "stream pins" [llength $xs] \
    [format "%.1f to %.1f" [lindex $xs 0] [lindex $xs end]] "south edge"]
  set word_flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_result_fifo\.memory\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> word]} {
      dict lappend word_flops [expr {$word < 16 ? "words 0-15" : "words 16-19"}] $inst
    }
  }
  foreach name {"words 0-15" "words 16-19"} {
    if {![dict exists $word_flops $name]} {
      fail "result FIFO: no flop of $name"
      continue
    }
    set flops [dict get $word_flops $name]
    set xs {}
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
      set box [$flop getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend xs $x
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set xs [lsort -real $xs]
    puts [format "%-14s %6d  %-24s %.1f, %.1f" $name [llength $flops] \
      [format "%.1f to %.1f" [lindex $xs 0] [lindex $xs end]] \
      [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  }
}
puts ""

# trunk across the macros
puts "Trunk across the macros"
set trunk_nets {}
foreach net [$block getNets] {
  if {[string match clk_core_trunk_* [$net getName]] || [string match clk_core_tap_* [$net getName]]} {
    lappend trunk_nets $net
  }
}
if {![llength $trunk_nets]} {
  fail "trunk: no clk_core_trunk or clk_core_tap net"
}
set lengths {}
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "trunk: net [$net getName] is not routed"
    continue
  }
  set shapes [odb::dbWirePathItr]
  $shapes begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $shape]} {
      set layer [[$shape cget -layer] getName]
      set box [$shape cget -shape]
      if {![$box isVia]} {
        dict incr lengths $layer [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
      }
    }
  }
}
if {![dict size $lengths]} {
  fail "trunk: no routed shape on the trunk and tap nets"
}
set layer_text {}
foreach layer [lsort [dict keys $lengths]] {
  lappend layer_text [format "%s %.1f" $layer [expr {[dict get $lengths $layer] / double($dbu)}]]
}
set on_m7 [expr {[dict exists $lengths M7] ? [dict get $lengths M7] / double($dbu) : 0.0}]
puts "[llength $trunk_nets] trunk and tap nets, routed um by layer: [join $layer_text {, }]"
puts [format "trunk and tap wire on M7: %.1f um" $on_m7]

puts [format "%-12s %10s %10s" tap "tap input" "gate clock"]
foreach tap {input banks drain classifier free} {
  set buffer [$block findInst clk_core_tap_buffer_$tap]
  if {$buffer eq "NULL" && $tap ne "free"} {
    # A gate without a tap buffer takes the trunk end itself, through its pads if it has any.
    set net [[[$block findInst u_gate_$tap.u_icg] findITerm CLK] getNet]
    set first [[$block findInst u_gate_$tap.u_icg] findITerm CLK]
    while {![string match clk_core_trunk_* [$net getName]]} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set first [$driver findITerm A]
      set net [$first getNet]
    }
    if {![string match clk_core_trunk_* [$net getName]]} {
      fail "trunk: gate u_gate_$tap has neither a tap buffer nor the trunk end"
      continue
    }
    set input_pin "[[$first getInst] getName]/[[$first getMTerm] getName]"
    puts [format "%-12s %10.1f %10.1f  (trunk end)" $tap [arrival [get_pins $input_pin]] \
      [arrival [get_pins u_gate_$tap.u_icg/CLK]]]
    continue
  }
  if {$buffer eq "NULL"} {
    fail "trunk: tap buffer clk_core_tap_buffer_$tap is missing"
    continue
  }
  set gate_clock ""
  if {$tap ne "free"} {
    set gate_clock [format %.1f [arrival [get_pins u_gate_$tap.u_icg/CLK]]]
  }
  puts [format "%-12s %10.1f %10s" $tap [arrival [get_pins clk_core_tap_buffer_$tap/A]] $gate_clock]
}

# The return from the banks to the drain crosses the bank blocks and leaves one tap for another.
lassign [group "trunk, banks to drain" [cells u_bank*] [cells u_drain.*]] return_setup return_hold
puts [format "banks to drain: setup %s, hold %s, worst setup path %s" \
  [slack_text $return_setup] [slack_text $return_hold] [path_text $return_setup]]

# The reserved tracks are checked by the final floorplan check, which must postdate the layout.
set floorplan_log [expr {[info exists ::env(RISK_FLOORPLAN_LOG)] ? $::env(RISK_FLOORPLAN_LOG) : ""}]
if {![file exists $floorplan_log]} {
  fail "trunk: no floorplan check log at '$floorplan_log'"
} else {
  if {[file mtime $floorplan_log] < [file mtime $::env(RISK_DEF)]} {
    fail "trunk: floorplan check $floorplan_log is older than $::env(RISK_DEF)"
  }
  set channel [open $floorplan_log]
  set text [read $channel]
  close $channel
  foreach item {reserved_tracks reserved_blockages} {
    if {[regexp -line "^(PASS|FAIL) $item: .*\$" $text line verdict]} {
      puts "floorplan check, $line"
      if {$verdict ne "PASS"} {
        fail "trunk: floorplan check failed $item"
      }
    } else {
      fail "trunk: floorplan check has no $item line"
    }
  }
}
puts ""

# router fan-out
# The bank decision registers of the router fan out to the input registers of all eight engines,
# which stand in the two bank blocks at the side edges.
puts "Router fan-out, router registers to each bank engine"
set router_registers {}
foreach instance [all_registers] {
  if {[string match u_router.* [get_full_name $instance]]} {
    lappend router_registers $instance
  }
}
if {![llength $router_registers]} {
  fail "no register matches u_router.*"
}
set fan_setup {}
set fan_hold {}
set farthest ""
set farthest_distance -1.0
puts [format "%-8s %9s %8s %8s  %s" bank distance setup hold "worst setup path"]
if {[llength $router_registers]} {
  lassign [centre $router_registers] router_x router_y
}
foreach bank $banks {
  set inputs [cells u_bank$bank.input_*]
  lassign [group "router to u_bank$bank" $router_registers [cells u_bank$bank.*]] setup hold
  set distance 0.0
  if {[llength $router_registers] && [llength $inputs]} {
    lassign [centre $inputs] bank_x bank_y
    set distance [expr {abs($router_x - $bank_x) + abs($router_y - $bank_y)}]
  }
  if {$distance > $farthest_distance} {
    set farthest u_bank$bank
    set farthest_distance $distance
    set farthest_slack [slack_text $setup]
  }
  puts [format "%-8s %9.1f %8s %8s  %s" u_bank$bank $distance [slack_text $setup] [slack_text $hold] [path_text $setup]]
  lappend fan_setup [lindex $setup 0]
  lappend fan_hold [lindex $hold 0]
}
puts [format "%-8s %9s %8s %8s" worst "" [lowest $fan_setup] [lowest $fan_hold]]
puts [format "farthest bank %s, %.1f um from the router registers, setup %s" $farthest $farthest_distance $farthest_slack]

if {[llength $failures]} {
  puts "\nFAIL"
  foreach message $failures { puts "  $message" }
  exit 1
}
puts "\nPASS"
exit 0
