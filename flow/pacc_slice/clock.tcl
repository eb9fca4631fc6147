source [file join [file dirname [info script]] .. setup.tcl]
source $::env(LAYOUT_PLAN)
set results $::env(RESULTS)

read_db $results/3_place.odb
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set gates {input banks drain classifier}
if {![info exists untapped_gates]} {
  set untapped_gates {}
}

source [file join [file dirname [info script]] clock_nets.tcl]

proc add_cell {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * [$block getDefUnits])}] [expr {round($y * [$block getDefUnits])}]
  $inst setPlacementStatus PLACED
  return $inst
}

# local and port gates
# Each local gate stands at the centre of the registers it clocks, and each port gate beside its
# SRAM clock pin.
set local_gates {}
set port_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match *.u_local_*.u_icg [$inst getName]]} {
    lappend local_gates $inst
  } elseif {[string match *.u_port_*.u_icg [$inst getName]]} {
    lappend port_gates $inst
  }
}
foreach gate $local_gates {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
foreach gate $port_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
      set macro_box [[$iterm getInst] getBBox]
      set side [expr {[$pin_box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -2.0 : 0.5}]
      $gate setLocation [expr {[$pin_box xMin] + round($side * $dbu)}] [$pin_box yMin]
    }
  }
}
puts "clock gates: [llength $local_gates] local gates at their registers' centres, [llength $port_gates] port gates at their SRAM pins"
detailed_placement

# trunk
# clk_core enters at mid-height on the west edge and runs east through the gap of the west bank
# block to the middle of the core, where the gates stand. Its buffers stand at most the plan's
# spacing apart, which keeps the edge sharp on the long M6 run.
set core [$block getCoreArea]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set trunk_start [expr {[$core xMin] / double($dbu) + 1.0}]
set trunk_end [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu - 1.0}]
set stages [expr {max(2, int(ceil(($trunk_end - $trunk_start) / $trunk_buffer_spacing)) + 1)}]
set step [expr {($trunk_end - $trunk_start) / ($stages - 1)}]

set port_net [$block findNet clk_core]
set port_loads [$port_net getITerms]
set trunk_nets {}
set previous $port_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [add_cell clk_core_trunk_buffer_$stage BUFx16f_ASAP7_75t_L [expr {$trunk_start + $stage * $step}] $trunk_y]
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block clk_core_trunk_$stage]
  [$buffer findITerm Y] connect $previous
  lappend trunk_nets [$previous getName]
}

# taps
# Each gate has a tap buffer of its own halfway between the trunk end and the gate. The fifth tap
# takes every sink that is not behind a gate. A gate whose region has local gates takes its clock
# from the trunk end itself, since its local gates add a stage to its tree. New nets and cells never share a name, which the
# SPEF name map cannot tell apart.
set tap_nets {}
foreach gate $gates {
  set icg [$block findInst u_gate_$gate.u_icg]
  if {$gate in $untapped_gates} {
    [$icg findITerm CLK] disconnect
    [$icg findITerm CLK] connect $previous
    continue
  }
  lassign [$icg getLocation] x y
  set tap [add_cell clk_core_tap_buffer_$gate BUFx6f_ASAP7_75t_L [expr {($trunk_end + $x / double($dbu)) / 2}] \
    [expr {($trunk_y + $y / double($dbu)) / 2}]]
  [$tap findITerm A] connect $previous
  set net [odb::dbNet_create $block clk_core_tap_$gate]
  [$tap findITerm Y] connect $net
  [$icg findITerm CLK] disconnect
  [$icg findITerm CLK] connect $net
  dict set tap_nets $gate clk_core_tap_$gate
}
set tap [add_cell clk_core_tap_buffer_free BUFx6f_ASAP7_75t_L $trunk_end [expr {$trunk_y - 2.0}]]
[$tap findITerm A] connect $previous
set free_net [odb::dbNet_create $block clk_core_free]
[$tap findITerm Y] connect $free_net
dict set tap_nets free clk_core_free
foreach iterm $port_loads {
  if {[$iterm getNet] eq $port_net} {
    $iterm disconnect
    $iterm connect $free_net
  }
}
global_connect
detailed_placement

# The trunk and the taps keep double spacing, so their delay stays steady against neighbours.
# Wider wires are not taken, because the kit's vias and width tables leave the router to draw
# them at the least width anyway. The layer setting that keeps the trunk on M6 is the router's
# own and comes from the hook.
create_ndr -name trunk_rule -spacing {*2}
foreach name [concat $trunk_nets [dict values $tap_nets]] {
  assign_ndr -ndr trunk_rule -net $name
}
if {[info exists ::env(TRUNK_HOOK)]} {
  source $::env(TRUNK_HOOK)
}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own that arrives about 150 ps
# before the registers. The table clock pins leave the build and get a driver on the register
# tree. A bank's pins hang on their port gates, which the tree takes as gates of its own.
set macro_pins {}
set port_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match ICG* [[$gate getMaster] getName]] && [string match *.u_port_*.u_icg [$gate getName]]} {
      lappend port_pins [list $gate $iterm]
    } else {
      lappend macro_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# port gate drivers
# A port gate cannot drive an SRAM clock pin's 25 fF quickly, so each gets a driver of its own
# beside the pin.
set port_drivers {}
foreach entry $port_pins {
  lassign $entry gate sram_pin
  set macro [$sram_pin getInst]
  set unit [regsub -all {u_|\.} [regsub {\.u_ram\.u_macro$} [$macro getName] {}] {}]
  set port [expr {[[$sram_pin getMTerm] getName] eq "rclk" ? "read" : "write"}]
  set pin_box [$sram_pin getBBox]
  set macro_box [$macro getBBox]
  set side [expr {[$pin_box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1.0 : 0.5}]
  set driver [add_cell clk_core_sram_driver_${unit}_$port BUFx6f_ASAP7_75t_L [expr {[$pin_box xMin] / double($dbu) + $side}] \
    [expr {[$pin_box yMin] / double($dbu)}]]
  set gate_net [$sram_pin getNet]
  $sram_pin disconnect
  [$driver findITerm A] connect $gate_net
  [$driver findITerm Y] connect [odb::dbNet_create $block clk_core_sram_${unit}_$port]
  $sram_pin connect [$block findNet clk_core_sram_${unit}_$port]
  lappend port_drivers [list $driver $sram_pin $gate]
}
global_connect
detailed_placement

# regional trees
# The local trees are built first and the regional ones after them, so that the tree builder
# balances each local gate's branch against the ungated registers beside it.
set tree_nets {}
foreach gate $gates {
  lappend tree_nets [[[[$block findInst u_gate_$gate.u_icg] findITerm GCLK] getNet] getName]
}
lappend tree_nets clk_core_free clk_fab clk_ring
set local_nets {}
foreach gate $local_gates {
  lappend local_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets $local_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -no_gate_clones

# local trees
# The gate drives one buffer, or two for a large group, and that buffer drives the group's
# registers, so a local gate and its buffer take the place of two stages of the regional tree. The buffers behind the
# local gates and on the input and banks trees are SLVT, which keeps the registers behind the
# local gates within the insertion limit.
set emptied {}
foreach gate $local_gates {
  set local_net [[$gate findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$local_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "clock tree: [$gate getName] does not drive a single buffer"
  }
  set root [[lindex $loads 0] getInst]
  set root_net [[$root findITerm Y] getNet]
  foreach pin [branch_sinks $local_net] {
    set iterm [$block findITerm $pin]
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    if {$leaf ne $root} {
      lappend emptied $leaf
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  $root swapMaster [$db findMaster BUFx16f_ASAP7_75t_SL]

  # A group of more than local_split_registers is split by its west and east halves over two
  # buffers, so that the clock slew at its registers stays under 60 ps at every corner.
  set located {}
  foreach pin [branch_sinks $local_net] {
    set iterm [$block findITerm $pin]
    lassign [[$iterm getInst] getLocation] x y
    lappend located [list $iterm $x $y]
  }
  if {[llength $located] > $local_split_registers} {
    set half [lrange [lsort -integer -index 1 $located] [expr {[llength $located] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach item $half {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set second [add_cell [$root getName]_east BUFx16f_ASAP7_75t_SL [expr {$sum_x / [llength $half] / double($dbu)}] \
      [expr {$sum_y / [llength $half] / double($dbu)}]]
    [$second findITerm A] connect $local_net
    set second_net [odb::dbNet_create $block [$root_net getName]_east]
    [$second findITerm Y] connect $second_net
    foreach item $half {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $second_net
    }
  }
}
foreach buffer [lsort -unique $emptied] {
  set output [[$buffer findITerm Y] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
detailed_placement
set local_buffers [llength [get_cells clkbuf_*]]

# The input and banks regions hold few ungated registers, and their trees reach the local gates
# in larger clusters.
clock_tree_synthesis -clk_nets [lrange $tree_nets 0 1] -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_size 64 -sink_clustering_max_diameter 80 -no_gate_clones
clock_tree_synthesis -clk_nets [lrange $tree_nets 2 end] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -no_gate_clones
puts "clock tree: $local_buffers buffers behind local gates, [llength [get_cells clkbuf_*]] in all"

# SRAM clock drivers
# An SRAM clock pin loads 25 fF, as much as a whole leaf of registers, so each macro gets a
# driver of its own near its pins, fed from the input of the nearest leaf buffer or from the net
# one level above. Higher nets span the region, and a driver there slows the whole tree.
set sram_drivers {}
foreach entry $macro_pins {
  lassign $entry iterm root
  set macro [$iterm getInst]
  set unit [regsub -all {u_|\.} [regsub {\.u_(ram|table)\.u_macro$} [$macro getName] {}] {}]
  set name clk_core_sram_$unit
  set pin_box [$iterm getBBox]
  if {![dict exists $sram_drivers $name]} {
    set nearest ""
    set nearest_distance 1e12
    foreach sink [tree_sinks [$block findNet $root]] {
      if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
        continue
      }
      set leaf [[[$sink getNet] getFirstOutput] getInst]
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
      if {$distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    set feeds {}
    set buffer $nearest
    while {[llength $feeds] < 2 && [string match BUF* [[$buffer getMaster] getName]]} {
      set feed [[$buffer findITerm A] getNet]
      lappend feeds [$feed getName]
      set buffer [[$feed getFirstOutput] getInst]
    }
    set macro_box [$macro getBBox]
    set side [expr {[$pin_box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -2.0 : 0.5}]
    set driver [add_cell clk_core_sram_driver_$unit BUFx12f_ASAP7_75t_L [expr {[$pin_box xMin] / double($dbu) + $side}] \
      [expr {[$pin_box yMin] / double($dbu)}]]
    [$driver findITerm A] connect [$block findNet [lindex $feeds 0]]
    [$driver findITerm Y] connect [odb::dbNet_create $block $name]
    dict set sram_drivers $name [list $driver [[[$nearest findITerm Y] getNet] getName] $feeds]
  }
  $iterm connect [$block findNet $name]
}
global_connect
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# SRAM driver feeds
# Each table driver takes the feed and size whose arrival comes nearest to 10 ps before its leaf.
# The tuning below aims it again at the registers that launch the table's inputs. The SRAM inputs
# need 50 ps of hold and have over 100 ps of setup to spare, so an early SRAM clock saves hold
# buffers.
set sram_lead 10.0
dict for {name entry} $sram_drivers {
  lassign $entry driver leaf feeds
  set best {}
  set best_error 1e12
  foreach feed $feeds {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect [$block findNet $feed]
    foreach master {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
      $driver swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set error [expr {abs([mean_arrival $name] + $sram_lead - [mean_arrival $leaf])}]
      if {$error < $best_error} {
        set best [list $feed $master]
        set best_error $error
      }
    }
  }
  lassign $best feed master
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect [$block findNet $feed]
  $driver swapMaster [$db findMaster $master]
  puts [format "clock tree: %s on %s, %s, %.1f ps from its aim" $name $feed $master $best_error]
}
estimate_parasitics -placement

# survey
foreach gate $local_gates {
  set clock_pin [$gate findITerm CLK]
  puts [format "local gate: %s clock pin %.1f ps, output %.1f ps, registers %.1f ps, feed %s" [$gate getName] \
    [get_property [get_pins [pin_name $clock_pin]] arrival_max_rise] \
    [get_property [get_pins [pin_name [$gate findITerm GCLK]]] arrival_max_rise] \
    [mean_arrival [[[$gate findITerm GCLK] getNet] getName]] [[$clock_pin getNet] getName]]
}
foreach gate $gates {
  set root [[[$block findInst u_gate_$gate.u_icg] findITerm GCLK] getNet]
  set pins {}
  foreach sink [tree_sinks $root] {
    set master [[$sink getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins [pin_name $sink]
    }
  }
  puts [format "region survey: %s gate at %.1f, %d ungated registers at %.1f" $gate [get_property [get_pins u_gate_$gate.u_icg/CLK] arrival_max_rise] [llength $pins] [expr {[llength $pins] ? [pins_mean $pins] : 0}]]
}

# common target
# The input and banks regions are aimed at one latency at SS: that of the latest local gate as the
# tree builder left it, or of the drain or classifier region if later, and at least 300 ps.
set natural {}
foreach gate $local_gates {
  lappend natural [mean_arrival [[[$gate findITerm GCLK] getNet] getName]]
}
foreach gate {drain classifier} {
  lappend natural [mean_arrival [[[[$block findInst u_gate_$gate.u_icg] findITerm GCLK] getNet] getName]]
}
set target [tcl::mathfunc::max 300.0 {*}$natural]
tune_tree $target placement cts
detailed_placement
estimate_parasitics -placement

# free tap
# The ungated registers have no gate to stand below, so their pads stand at their tap.
set net clk_core_free
set tap [$block findInst clk_core_tap_buffer_free]
lassign [$tap getLocation] x y
set mean [mean_arrival $net]
set natural_mean $mean
set pad_delay 15.0
set pads 0
while {$target - $mean > $pad_delay / 2 && $pads < 16} {
  insert_buffer -net $net -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name ${net}_pad_buffer \
    -net_name ${net}_pad -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.54}]]
  estimate_parasitics -placement
  set padded [mean_arrival $net]
  set pad_delay [expr {$padded - $mean}]
  set mean $padded
  incr pads
}
puts [format "clock tree: branch free %.1f ps, %d pads, %.1f ps" $natural_mean $pads $mean]
detailed_placement
set_dont_touch [get_cells {clk_core_trunk_buffer_* clk_core_tap_* clk_core_free_pad_* clk_core_sram_driver_* u_gate_*.u_icg}]
foreach gate [concat $local_gates $port_gates] {
  $gate setDoNotTouch 1
}

# repair after the tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
