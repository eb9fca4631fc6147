source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] .. eco_wires.tcl]
set results $::env(RESULTS)

read_db $::env(BASE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BASE)/6_final.spef
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# target register
# The data pin with the least hold slack at FF whose setup slack at SS leaves room for the
# pair's delay. Scan inputs are left out, since the pair is meant for a functional path.
set setup_room 150.0
set target ""
foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set register [[sta::sta_to_db_pin $pin] getInst]
  if {[string match spare_* [$register getName]] || ![[$register getMaster] isSequential]} {
    continue
  }
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner ss -through $pin] 0] slack]
  if {$setup < $setup_room} {
    puts [format "eco: %s passed over, setup %.1f ps at SS" [get_full_name $pin] $setup]
    continue
  }
  set target $register
  set hold [get_property $path slack]
  break
}
if {$target eq ""} {
  error "no register data pin among the worst hold paths at FF has $setup_room ps of setup room"
}
set data [$target findITerm D]
set data_net [$data getNet]
puts [format "eco: target %s/D, hold %.1f ps at FF, setup %.1f ps at SS, net %s" \
  [$target getName] $hold $setup [$data_net getName]]

# spare inverters
# The cluster nearest the register that still holds two dont_touch inverters, by distance from
# the register's centre to the centre of the whole cluster, as the floorplan check measures reach.
lassign [centre $target] target_x target_y
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster function]} {
    continue
  }
  set box [$inst getBBox]
  if {[info exists extent($cluster)]} {
    lassign $extent($cluster) x1 y1 x2 y2
    set extent($cluster) [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  } else {
    set extent($cluster) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$function eq "inv" && [$inst isDoNotTouch]} {
    lappend free($cluster) $inst
  }
}
set best ""
foreach cluster [lsort [array names free]] {
  if {[llength $free($cluster)] < 2} {
    continue
  }
  lassign $extent($cluster) x1 y1 x2 y2
  set distance [expr {abs(($x1 + $x2) / 2 - $target_x) + abs(($y1 + $y2) / 2 - $target_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $cluster
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "no spare cluster with two free inverters"
}
set used [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lrange $free($best) 0 1]]
lassign $used first second
puts "eco: cluster $best, [microns $best_distance] um from the register, spare reach limit 15.0 um"

# pins of every net before the edit
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getInst] [[$iterm getMTerm] getName]
  }
  return $pins
}
set changed {}
proc note_net {net} {
  global changed
  if {$net ne "NULL" && ![dict exists $changed [$net getName]]} {
    dict set changed [$net getName] [net_pins $net]
  }
}

# A dont_touch spare refuses a new connection, so the two in use are freed first and the rest
# stay dont_touch.
set probe [$first findITerm A]
if {[catch {$probe disconnect} message]} {
  puts "eco: refused while dont_touch, [$first getName]/A: [string trim $message]"
} else {
  puts "eco: [$first getName]/A was disconnected although dont_touch"
}
foreach inst $used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      note_net [$iterm getNet]
      $iterm disconnect
    }
  }
  lassign [centre $inst] x y
  puts "eco: dont_touch cleared on [$inst getName] ([[$inst getMaster] getName]) at [microns $x] [microns $y] um,\
    [microns [expr {abs($x - $target_x) + abs($y - $target_y)}]] um from the register"
}

proc connect {inst pin net} {
  note_net $net
  [$inst findITerm $pin] connect $net
}

# inverter pair ahead of the data pin
note_net $data_net
$data disconnect
set inverted [odb::dbNet_create $block eco_hold_inverted]
set delayed [odb::dbNet_create $block eco_hold_data]
connect $first A $data_net
connect $first Y $inverted
connect $second A $inverted
connect $second Y $delayed
connect $target D $delayed
puts "eco: [$data_net getName] through [$first getName] and [$second getName] into [$target getName]/D"

# wires of the changed nets
# A net that lies on M1 to M4 alone is routed again whole. A net with wire above M4 keeps that
# wire, loses only the branch on M1 to M4 that led to a pin it no longer has, and gets new
# branches from taps where the kept wire comes down to M4.
set lower_layers {M1 V1 M2 V2 M3 V3 M4}
set plan {}
dict for {name before} $changed {
  set net [$block findNet $name]
  set after [net_pins $net]
  set removed {}
  foreach {inst pin} $before {
    if {[lsearch -exact [lmap {i p} $after {list $i $p}] [list $inst $pin]] < 0} {
      lappend removed [$inst findITerm $pin]
    }
  }
  set added {}
  foreach {inst pin} $after {
    if {[lsearch -exact [lmap {i p} $before {list $i $p}] [list $inst $pin]] < 0} {
      lappend added [$inst getName] $pin
    }
  }
  set elements [wire_elements $net]
  set lower [lmap element $elements {element_within $element $lower_layers}]
  if {[lsearch $lower 0] < 0} {
    write_wire $net {}
    dict set plan $name [list mode whole]
    puts "eco: net $name routed again whole ([llength $elements] elements on M1 to M4)"
    continue
  }

  # branch to the removed pins, on M1 to M4
  set cut {}
  set queue {}
  foreach element $elements low $lower {
    if {!$low} {
      continue
    }
    foreach iterm $removed {
      if {[element_touches_iterm $element $iterm]} {
        lappend queue $element
      }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue element]
    if {$element in $cut} {
      continue
    }
    lappend cut $element
    foreach other $elements low $lower {
      if {$low && $other ni $cut && [elements_touch $element $other]} {
        lappend queue $other
      }
    }
  }
  foreach element $cut {
    foreach {inst pin} $after {
      if {[element_touches_iterm $element [$inst findITerm $pin]]} {
        error "net $name: the branch to its removed pins reaches [$inst getName]/$pin"
      }
    }
  }

  # taps on the kept wire
  set kept {}
  foreach element $elements {
    if {$element ni $cut} {
      lappend kept $element
    }
  }
  set taps {}
  foreach element $kept {
    foreach removed_element $cut {
      if {[elements_touch $element $removed_element]} {
        foreach shape [element_shapes $element] {
          if {[lindex $shape 0] in {M2 M3 M4}} {
            lappend taps [list $element $shape]
          }
        }
        break
      }
    }
  }
  if {[llength $cut] == 0} {
    # A net that only gains pins is tapped on its kept wire on M2 to M4 nearest to them.
    set sum_x 0
    set sum_y 0
    foreach {inst_name pin} $added {
      lassign [centre [$block findInst $inst_name]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [expr {max(1, [llength $added] / 2)}]
    set best_tap ""
    foreach element $kept low $lower {
      if {!$low} {
        continue
      }
      foreach shape [element_shapes $element] {
        lassign $shape layer x1 y1 x2 y2
        if {$layer ni {M2 M3 M4}} {
          continue
        }
        set distance [expr {abs(($x1 + $x2) / 2 - $sum_x / $count) + abs(($y1 + $y2) / 2 - $sum_y / $count)}]
        if {$best_tap eq "" || $distance < $best_tap_distance} {
          set best_tap [list $element $shape]
          set best_tap_distance $distance
        }
      }
    }
    if {$best_tap ne ""} {
      lappend taps $best_tap
    }
  }
  if {[llength $added] && [llength $taps] == 0} {
    error "net $name: no tap on its kept wire"
  }
  write_wire $net $kept
  dict set plan $name [list mode tapped added $added taps $taps]
  puts "eco: net $name keeps [llength $kept] of [llength $elements] elements, [llength $cut] cut, [llength $taps] taps"
}
foreach name {eco_hold_inverted eco_hold_data} {
  dict set plan $name [list mode whole]
}

set file [open $results/eco_plan.tcl w]
puts $file [list set plan $plan]
close $file
write_db $results/7_eco_edit.odb
write_def $results/7_eco_edit.def
puts "eco: [dict size $plan] nets to route, [llength $used] spare cells used"
