# The kit's scan flop has no Q, only QN, like the plain flops of the netlist. In operation it
# keeps their polarity, and in shift every stage inverts, so a chain's output is its input
# inverted once for each flop.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped for scan flops"
}

# clock port that reaches a clock pin through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The first stage of a synchronizer takes its data straight from a port or from a flop of
# another clock. The stages named as such count too, in case synthesis put a buffer in between.
proc synchronizer_first_stage {inst source} {
  set name [$inst getName]
  if {[string match *.first_stage* $name] || [string match *.pin_sampled\[0\]* $name]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
      return [expr {[clock_source [[$term getInst] findITerm CLK]] ne $source}]
    }
  }
  return 0
}

# Splits one clock's walk into chains of equal length. A chain never ends on a synchronizer's
# first stage, whose output would then reach a port. Such a last flop swaps places with the
# nearest ordinary one before it, which lies in its own group wherever that group has one.
proc cut_chains {walk chains} {
  set count [llength $walk]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $walk $first $last]

    set end [expr {[llength $members] - 1}]
    if {[lindex $members $end 3]} {
      for {set index [expr {$end - 1}]} {$index >= 0 && [lindex $members $index 3]} {incr index -1} {}
      if {$index < 0} {
        error "scan: a chain holds only synchronizer first stages"
      }
      set swap [lindex $members $index]
      lset members $index [lindex $members $end]
      lset members $end $swap
    }
    lappend result $members
  }
  return $result
}

# shift paths between flops of different clock groups, per chain
proc group_boundaries {members} {
  set boundaries 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    if {[lindex $members $index 4] ne [lindex $members [expr {$index - 1}] 4]} {
      incr boundaries
    }
  }
  return $boundaries
}

# scan wire from flop to flop, in microns
proc chain_length {members} {
  set length 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    lassign [lrange [lindex $members [expr {$index - 1}]] 5 6] last_x last_y
    lassign [lrange [lindex $members $index] 5 6] x y
    incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
  }
  return [expr {double($length) / [[ord::get_db_block] getDefUnits]}]
}

# Each clock's flops are walked serpentine in bands of ten rows. A chain takes the flops of one
# clock group after another, where the group is the net on the flop's clock pin at stitching
# (a local, port or regional gate's output, or the free clock), so that a shift path joins two
# groups only where the walk passes from one to the next. Groups follow in the order of their
# median flop on the plain walk, and each group's own walk is reversed where that starts it
# nearer the end of the group before. clk_core takes scan_in and scan_out 0 to 7, clk_fab 8 and
# clk_ring 9, and no chain mixes clocks. The chain list goes to a file for the shift test.
proc stitch_scan_chains {list_file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set band [expr {round(2.7 * $dbu)}]
  set chain_ports {clk_core {0 1 2 3 4 5 6 7} clk_fab {8} clk_ring {9}}

  foreach {clock ports} $chain_ports {
    set flops($clock) {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    # Spare flops stay out of the chains, since their clock and scan pins are tied low until an
    # ECO puts one to use.
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set source [clock_source $clock_pin]
    if {![info exists flops($source)]} {
      error "scan: [$inst getName] is clocked from '$source', which has no chain"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    set group [[$clock_pin getNet] getName]
    lappend flops($source) [list $row $key $inst [synchronizer_first_stage $inst $source] $group $x $y]
  }

  set scan_enable [[$block findBTerm scan_en] getNet]
  set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set list [open $list_file w]
  puts $list "# port\tclock\tflops\tinversions\tflops from scan_in to scan_out"
  set total_boundaries 0
  set total_plain 0
  foreach {clock ports} $chain_ports {
    set plain_walk [lsort -integer -index 0 [lsort -integer -index 1 $flops($clock)]]

    # groups in the order of the plain walk
    set groups {}
    set position 0
    foreach flop $plain_walk {
      set group [lindex $flop 4]
      dict lappend groups $group [list $position $flop]
      incr position
    }
    set order {}
    dict for {group entries} $groups {
      lappend order [list [lindex $entries [expr {[llength $entries] / 2}] 0] $group]
    }

    set walk {}
    foreach entry [lsort -integer -index 0 $order] {
      set group_walk [lmap item [dict get $groups [lindex $entry 1]] {lindex $item 1}]
      if {[llength $walk] > 0} {
        lassign [lrange [lindex $walk end] 5 6] end_x end_y
        lassign [lrange [lindex $group_walk 0] 5 6] first_x first_y
        lassign [lrange [lindex $group_walk end] 5 6] last_x last_y
        if {abs($last_x - $end_x) + abs($last_y - $end_y) < abs($first_x - $end_x) + abs($first_y - $end_y)} {
          set group_walk [lreverse $group_walk]
        }
      }
      lappend walk {*}$group_walk
    }

    set chains [cut_chains $walk [llength $ports]]
    set plain_chains [cut_chains $plain_walk [llength $ports]]
    foreach port $ports members $chains plain_members $plain_chains {
      set input [$block findBTerm "scan_in\[$port\]"]
      set previous [$input getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$port\]"]
        $input connect $previous
      }
      set position 0
      foreach member $members {
        set flop [lindex $member 2]
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_chain${port}_$position"]
          $output connect $previous
        }
        incr position
      }

      # The tie cell that held scan_out low gives way to an AND with scan_en, which keeps the
      # port low in operation, as the RTL has it, and passes the chain in shift.
      set output_net [[$block findBTerm "scan_out\[$port\]"] getNet]
      foreach term [$output_net getITerms] {
        if {[$term isOutputSignal]} {
          odb::dbInst_destroy [$term getInst]
        }
      }
      set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$port"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect $scan_enable
      [$gate findITerm Y] connect $output_net
      set location [[lindex $members end 2] getLocation]
      $gate setLocation [lindex $location 0] [lindex $location 1]
      $gate setPlacementStatus PLACED

      set names [lmap member $members {string map {\\ ""} [[lindex $member 2] getName]}]
      puts $list [join [list $port $clock [llength $members] [llength $members] [join $names " "]] "\t"]
      set boundaries [group_boundaries $members]
      set plain [group_boundaries $plain_members]
      incr total_boundaries $boundaries
      incr total_plain $plain
      puts [format "scan: chain %d on %s, %d flops, %d group boundaries and %.0f um of scan wire, against %d and %.0f um on the plain walk" \
        $port $clock [llength $members] $boundaries [chain_length $members] $plain [chain_length $plain_members]]
    }
    puts [format "scan: %s has %d clock groups" $clock [dict size $groups]]
  }
  close $list
  puts "scan: $total_boundaries group boundaries in the chains, $total_plain on the plain walk"
  global_connect
}
