source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] .. eco_wires.tcl]
set results $::env(RESULTS)

read_db $::env(BASE)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# output stage of the classifier
# The label bits and the saturated flag are registered together, so the flag's D net carries
# the flag in the same cycle as the label's D nets.
proc output_register {bit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_classifier.out_pixel\\\[$bit\\\]*" [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "output register of bit $bit: [llength $found] matches"
  }
  return [lindex $found 0]
}

set saturated_register [output_register 28]
set saturated [[$saturated_register findITerm D] getNet]
set label_registers {}
foreach bit {24 25 26 27} {
  dict set label_registers $bit [output_register $bit]
}
puts "eco: saturated flag net [$saturated getName] from [$saturated_register getName]"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spare cluster nearest to the label registers
# A cluster serves if it still has two AO21, two OA21 and an inverter that are dont_touch and
# tied off.
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[^_]+)_} [$inst getName] -> cluster] || ![$inst isDoNotTouch]} {
    continue
  }
  set master [[$inst getMaster] getName]
  foreach {function pattern} {ao21 AO21x* oa21 OA21x* inverter INVx*} {
    if {[string match $pattern $master]} {
      dict lappend clusters $cluster $function $inst
    }
  }
}
set best ""
dict for {cluster functions} $clusters {
  set count {}
  foreach {function inst} $functions {
    dict incr count $function
  }
  set enough 1
  foreach {function least} {ao21 2 oa21 2 inverter 1} {
    if {![dict exists $count $function] || [dict get $count $function] < $least} {
      set enough 0
    }
  }
  if {!$enough} {
    continue
  }
  set distance 0
  foreach {function inst} $functions {
    lassign [centre $inst] x y
    dict for {bit register} $label_registers {
      lassign [centre $register] rx ry
      set distance [expr {$distance + abs($x - $rx) + abs($y - $ry)}]
    }
  }
  if {$best eq "" || $distance < $best_distance} {
    set best $cluster
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "no spare cluster with two AO21, two OA21 and an inverter"
}
set spares {}
foreach {function inst} [dict get $clusters $best] {
  dict lappend spares $function $inst
}
set inverter [lindex [dict get $spares inverter] 0]
set used [list $inverter {*}[lrange [dict get $spares ao21] 0 1] {*}[lrange [dict get $spares oa21] 0 1]]
puts "eco: cluster $best, [format %.1f [expr {$best_distance / 20.0 / $dbu}]] um on average from the label registers"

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

# A dont_touch spare refuses a new connection, so the spares in use are freed first and the
# rest stay dont_touch.
set probe [$inverter findITerm A]
if {[catch {$probe disconnect} message]} {
  puts "eco: refused while dont_touch, [$inverter getName]/A: [string trim $message]"
} else {
  puts "eco: [$inverter getName]/A was disconnected although dont_touch"
}
foreach inst $used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      note_net [$iterm getNet]
      $iterm disconnect
    }
  }
  puts "eco: dont_touch cleared on [$inst getName] ([[$inst getMaster] getName]) at [format {%.3f %.3f} {*}[lmap c [centre $inst] {expr {$c / double($dbu)}}]] um"
}

proc connect {inst pin net} {
  note_net $net
  [$inst findITerm $pin] connect $net
}

# saturated flag, inverted
set saturated_n [odb::dbNet_create $block eco_saturated_n]
connect $inverter A $saturated
connect $inverter Y $saturated_n

# Label bits 3 and 2 become label | saturated and bits 1 and 0 label & !saturated, which is
# 4'hC on a saturated pixel and the label otherwise.
set gates [list 27 [lindex [dict get $spares ao21] 0] $saturated \
                26 [lindex [dict get $spares ao21] 1] $saturated \
                25 [lindex [dict get $spares oa21] 0] $saturated_n \
                24 [lindex [dict get $spares oa21] 1] $saturated_n]
foreach {bit gate flag} $gates {
  set register [dict get $label_registers $bit]
  set data [$register findITerm D]
  set label [$data getNet]
  note_net $label
  $data disconnect
  set output [odb::dbNet_create $block eco_label_$bit]
  connect $gate A1 $label
  connect $gate A2 $label
  connect $gate B $flag
  connect $gate Y $output
  connect $register D $output
  puts "eco: label bit [expr {$bit - 24}] through [$gate getName] ([[$gate getMaster] getName]) into [$register getName]"
}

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
    set element [lindex $queue 0]
    set queue [lrange $queue 1 end]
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
    lappend taps $best_tap
  }
  if {[llength $added] && [llength $taps] == 0} {
    error "net $name: no tap on its kept wire"
  }
  write_wire $net $kept
  dict set plan $name [list mode tapped added $added taps $taps]
  puts "eco: net $name keeps [llength $kept] of [llength $elements] elements, [llength $cut] cut, [llength $taps] taps"
}
foreach name {eco_saturated_n eco_label_24 eco_label_25 eco_label_26 eco_label_27} {
  dict set plan $name [list mode whole]
}

set file [open $results/eco_plan.tcl w]
puts $file [list set plan $plan]
close $file
write_db $results/7_eco_edit.odb
write_def $results/7_eco_edit.def
puts "eco: [dict size $plan] nets to route, [llength $used] spare cells used"
