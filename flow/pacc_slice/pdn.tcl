add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
set m6_width 0.288
set m8_width 1.6
set m8_offset [expr {$m6_offset + ($m6_width - $m8_width) / 2}]
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$strap_pitch / 2 - $m6_width}] \
  -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$strap_pitch / 2 - $m8_width}] \
  -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$m9_pitch / 2 - 1.6}] -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# M5 straps cross each macro and drop onto its horizontal M4 supply pins.
define_pdn_grid -macro -name macros -cells {fakeram7_256x32 fakeregfile_128x64} -halo {0.5 0.5 0.5 0.5} \
  -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# M6 to M8 stacks
# M7 runs across both strap layers, so each crossing is a single column of V6, an M7 pad and V7
# on a free M7 track, one every few microns along each M6 strap. The cuts stand 78 nm apart,
# which keeps the 45 nm cut spacing that pdngen's own arrays break.
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set cut_pitch [expr {round(0.078 * $dbu)}]
set stack_step [expr {round(2.7 * $dbu)}]
set track_pitch [expr {round($m7_pitch * $dbu)}]
set track_offset [expr {round($m7_offset * $dbu)}]
set pad_half_width [expr {round([$m7 getWidth] / 2.0)}]
set pad_half_length [expr {$cut_pitch + round(0.027 * $dbu)}]
set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps6 {}
  set straps8 {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] == $m6} {
        lappend straps6 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getTechLayer] == $m8} {
        lappend straps8 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach strap $straps6 {
    lassign $strap x6_low y6_low x6_high y6_high
    set y [expr {($y6_low + $y6_high) / 2}]
    foreach cover $straps8 {
      lassign $cover x8_low y8_low x8_high y8_high
      if {$y8_low > $y - $pad_half_length || $y8_high < $y + $pad_half_length} {
        continue
      }
      set x_low [expr {max($x6_low, $x8_low) + $track_pitch}]
      set x_high [expr {min($x6_high, $x8_high) - $track_pitch}]
      for {set x_goal [expr {$x_low + $stack_step / 2}]} {$x_goal < $x_high} {incr x_goal $stack_step} {
        set track [expr {($x_goal - $track_offset) / $track_pitch}]
        if {$track % 3 == 0} {
          incr track
        }
        set x [expr {$track_offset + $track * $track_pitch}]
        odb::dbSBox_create $swire $m7 [expr {$x - $pad_half_width}] [expr {$y - $pad_half_length}] \
          [expr {$x + $pad_half_width}] [expr {$y + $pad_half_length}] STRIPE
        foreach shift [list [expr {-$cut_pitch}] 0 $cut_pitch] {
          odb::dbSBox_create $swire $via67 $x [expr {$y + $shift}] STRIPE
          odb::dbSBox_create $swire $via78 $x [expr {$y + $shift}] STRIPE
        }
        incr stacks
      }
    }
  }
}
puts "power grid: $stacks stacks from M6 to M8"
