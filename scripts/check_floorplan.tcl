set platform $::env(PLATFORM_DIR)
set stage $::env(STAGE)
set flow_dir $::env(FLOW_DIR)

# The targets of the outline, the macro plan and the pins are the layout's own.
source $::env(LAYOUT_PLAN)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set core_mid_x [expr {($core_lx + $core_ux) / 2}]
set core_mid_y [expr {($core_ly + $core_uy) / 2}]

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match FILLER* [$master getName]] \
      && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Placement leaves room for the tree and the hold buffers, so it may lie below the target. The
# routed design must come to 53% within two points.
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$stage in {floorplan place}} {
  set low 0.0
} else {
  set low 0.51
}
set high [expr {$stage in {floorplan place} ? 0.53 : 0.55}]
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.0f um2 (cells and taps %.0f, macros %.0f), %.0f to %.0f%% at this stage" \
  [expr {100 * $utilization}] [expr {$core_width * $core_height}] $cell_area $macro_area [expr {100 * $low}] [expr {100 * $high}]]

# aspect ratio
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {$core_width / $core_height}]
result aspect_ratio [expr {abs($die_ratio / $check_aspect - 1) < 0.01 && abs($core_ratio / $check_aspect - 1) < 0.01}] \
  [format "die %.3f x %.3f um (%.3f), core %.3f x %.3f um (%.3f), %.1f within 1%%" \
  [microns [$die dx]] [microns [$die dy]] $die_ratio $core_width $core_height $core_ratio $check_aspect]

# macros
# Pins sit at the left edge of the R0 view, so R0 and MX face west, MY and R180 face east.
set tables {}
set banks {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set faces [expr {$orient in {R0 MX} ? "west" : "east"}]
  set entry [list $inst [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $faces]
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 { lappend tables $entry }
    fakeregfile_128x64 { lappend banks $entry }
  }
  result macro_placed [expr {[$inst getPlacementStatus] in {LOCKED FIRM COVER}}] \
    "[$inst getName] [$inst getPlacementStatus] $orient"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result macro_inside $inside "[$inst getName] within the core"
}
result macro_count [expr {[llength $tables] == 2 && [llength $banks] == 8}] \
  "[llength $tables] tables, [llength $banks] banks"

set flush 0.05
foreach entry $banks {
  lassign $entry inst lx ly ux uy faces
  set name [$inst getName]
  set partner ""
  foreach other $banks {
    set same_side [expr {([lindex $other 1] < $core_mid_x) == ($lx < $core_mid_x)}]
    if {[lindex $other 0] ne $inst && abs([lindex $other 2] - $ly) < 1.0 && $same_side} {
      if {$partner eq "" || abs([lindex $other 1] - $lx) < abs([lindex $partner 1] - $lx)} {
        set partner $other
      }
    }
  }
  if {$partner eq ""} {
    result bank_pair 0 "$name has no partner at the same height"
    continue
  }
  set toward [expr {[lindex $partner 1] > $lx ? "east" : "west"}]
  result bank_facing [expr {$faces eq $toward && [lindex $partner 5] ne $toward}] \
    "$name faces $faces, partner [[lindex $partner 0] getName] faces [lindex $partner 5]"
  set channel [expr {$toward eq "east" ? [lindex $partner 1] - $ux : $lx - [lindex $partner 3]}]
  result bank_channel [expr {$channel >= 30 && $channel <= 40 && abs($channel - $bank_channel) < 0.1}] \
    [format "%s channel %.2f um, 30 to 40 and %.1f within 0.1" $name $channel $bank_channel]
  if {$toward eq "east" && $lx < $core_mid_x} {
    result bank_flush [expr {abs($lx - $core_lx) <= $flush}] [format "%s %.3f um from the west edge" $name [expr {$lx - $core_lx}]]
  } elseif {$toward eq "west" && $lx > $core_mid_x} {
    result bank_flush [expr {abs($core_ux - $ux) <= $flush}] [format "%s %.3f um from the east edge" $name [expr {$core_ux - $ux}]]
  }
}
foreach side {west east} {
  set lower {}
  set upper {}
  foreach entry $banks {
    if {([lindex $entry 1] < $core_mid_x) == ($side eq "west")} {
      if {[lindex $entry 2] < $core_mid_y} {
        lappend lower [lindex $entry 4]
      } else {
        lappend upper [lindex $entry 2]
      }
    }
  }
  if {[llength $lower] != 2 || [llength $upper] != 2} {
    result bank_gap 0 "$side block has [llength $lower] banks below and [llength $upper] above mid-height"
    continue
  }
  set gap [expr {[tcl::mathfunc::min {*}$upper] - [tcl::mathfunc::max {*}$lower]}]
  set middle [expr {([tcl::mathfunc::min {*}$upper] + [tcl::mathfunc::max {*}$lower]) / 2 - $core_mid_y}]
  result bank_gap [expr {$gap >= 14 && abs($middle) < 1.0}] \
    [format "%s gap %.2f um centred %.2f um from mid-height, at least 14" $side $gap $middle]
}
set table_edges {}
set north_banks {}
foreach entry $banks {
  if {[lindex $entry 2] > $core_mid_y} {
    lappend north_banks [lindex $entry 2]
  }
}
foreach entry [lsort -real -index 1 $tables] {
  lassign $entry inst lx ly ux uy faces
  if {$table_place eq "north"} {
    result table_flush [expr {abs($uy - $core_uy) <= $flush}] \
      [format "%s top %.3f um below the core edge" [$inst getName] [expr {$core_uy - $uy}]]
  } else {
    set pairs_bottom [tcl::mathfunc::min {*}$north_banks]
    result table_below_pairs [expr {$uy <= $pairs_bottom - 1.0 && $pairs_bottom - $uy <= 1.2}] \
      [format "%s top %.3f um below the north pairs, 1.0 to 1.2" [$inst getName] [expr {$pairs_bottom - $uy}]]
  }
  lappend table_edges $faces $lx $ux
}
if {[llength $table_edges] == 6} {
  lassign $table_edges west_faces west_lx west_ux east_faces east_lx east_ux
  result table_facing [expr {$west_faces eq "east" && $east_faces eq "west" && $west_ux < $core_mid_x && $east_lx > $core_mid_x}] \
    "tables face $west_faces and $east_faces on either side of the centre line"
}

# keep-outs
set halo_x 1.0
set halo_y 0.5
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo_x * $dbu && [$box xMin] < [$macro_box xMax] + $halo_x * $dbu \
        && [$box yMax] > [$macro_box yMin] - $halo_y * $dbu && [$box yMin] < [$macro_box yMax] + $halo_y * $dbu} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] within the keep-out of [$macro getName]"
      }
    }
  }
}
result keep_out [expr {$intruders == 0}] "$intruders cells within $halo_x um (x) and $halo_y um (y) of a macro"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    if {[microns [$box yMin]] < $core_mid_y && [microns [$box yMax]] > $core_mid_y} {
      incr soft
    }
  }
}
result gap_blockage [expr {$soft == $check_gap_blockages}] \
  "$soft soft blockages across mid-height in the bank blocks, $check_gap_blockages in the plan"

# pin sides
set table_inner_west [lindex $table_edges 2]
set table_inner_east [lindex $table_edges 4]
set side_rules [list \
  {photon*} top $table_inner_west $table_inner_east \
  {axis_*} bottom [expr {$core_mid_x - 25}] [expr {$core_mid_x + 25}] \
  {clk_* ring_in_* rst_* scan_*} left [expr {$core_mid_y - 7}] [expr {$core_mid_y + 7}] \
  {ring_out_*} right [expr {$core_mid_y - 7}] [expr {$core_mid_y + 7}]]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set edge [expr {$y >= $die_height - 0.2 ? "top" : $y <= 0.2 ? "bottom" : $x <= 0.2 ? "left" : $x >= $die_width - 0.2 ? "right" : "inside"}]
  set wanted ""
  foreach {patterns side low high} $side_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $wanted eq ""} {
        set wanted [list $side $low $high]
      }
    }
  }
  incr counted
  lassign $wanted side low high
  set along [expr {$side in {top bottom} ? $x : $y}]
  if {$wanted eq "" || $edge ne $side || $along < $low || $along > $high} {
    lappend misplaced "$name on $edge at [format %.2f $along]"
  }
}
set clock_pin [$block findBTerm clk_core]
set clock_box [$clock_pin getBBox]
set clock_offset [expr {[microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]] - $core_mid_y}]
result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] of $counted ports off their side: [lrange $misplaced 0 4]"
result clock_pin [expr {abs($clock_offset) < 0.5}] [format "clk_core %.3f um from the middle of the west edge" $clock_offset]

# pin file
# Every signal pin must keep the name, direction, layer and shape that the layout's pin file
# gives. The file is in nm and gives each shape relative to its origin.
proc pin_text {direction shapes} {
  set text $direction
  foreach shape $shapes {
    lassign $shape layer xmin ymin xmax ymax
    append text [format " %s (%.3f %.3f %.3f %.3f)" $layer [microns $xmin] [microns $ymin] [microns $xmax] [microns $ymax]]
  }
  return $text
}

set pin_file $::env(PIN_FILE)
set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
set wanted_pins {}
set unreadable {}
if {[file readable $pin_file]} {
  set channel [open $pin_file]
  foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+)\t(INPUT|OUTPUT|INOUT)\t(M\d)\t(-?\d+)\t(-?\d+)\tN\t(-?\d+)\t(-?\d+)\t(-?\d+)\t(-?\d+)$} $line \
        -> name direction layer x y xmin ymin xmax ymax] || [dict exists $wanted_pins $name]} {
      lappend unreadable $line
      continue
    }
    dict set wanted_pins $name [list $direction [list [list $layer [expr {round(($x + $xmin) * $scale)}] \
      [expr {round(($y + $ymin) * $scale)}] [expr {round(($x + $xmax) * $scale)}] [expr {round(($y + $ymax) * $scale)}]]]]
  }
  close $channel
} else {
  lappend unreadable "$pin_file missing"
}
set matched 0
set differing {}
set extra {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict exists $wanted_pins $name]} {
    lappend extra $name
  } elseif {[list [$bterm getIoType] $shapes] eq [dict get $wanted_pins $name]} {
    incr matched
  } else {
    lappend differing "$name [pin_text [$bterm getIoType] $shapes] against [pin_text {*}[dict get $wanted_pins $name]]"
  }
}
set missing {}
foreach name [dict keys $wanted_pins] {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend missing $name
  }
}
result pin_file [expr {![llength $unreadable] && ![llength $differing] && ![llength $extra] && ![llength $missing]}] \
  [string trimright "$matched of [dict size $wanted_pins] pins as in [file tail $pin_file], [llength $differing] differing,\
  [llength $missing] listed but absent, [llength $extra] not listed, [llength $unreadable] lines unread\
  [lrange [concat $unreadable $differing $missing $extra] 0 4]"]

# routing layers
# Every layer setting in the flow's scripts must keep signals and clocks on M1 to M7, and the
# design must then carry no signal shape above M7.
set settings {}
foreach script [glob $flow_dir/*.tcl $flow_dir/*/*.tcl] {
  set text [read [set channel [open $script]]]
  close $channel
  foreach {match signal clock} [regexp -all -inline {set_routing_layers -signal (\S+) -clock (\S+)} $text] {
    lappend settings [file tail $script] $signal $clock
  }
}
set wrong {}
foreach {script signal clock} $settings {
  if {![regexp {^M[1-7]-M7$} $signal] || ![regexp {^M[1-7]-M7$} $clock]} {
    lappend wrong "$script: $signal $clock"
  }
}
result layer_setting [expr {[llength $settings] > 0 && [llength $wrong] == 0}] \
  "[expr {[llength $settings] / 3}] settings in the flow, top layer M7 in all but [llength $wrong] $wrong"
set high_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        if {[[$shape cget -layer] getRoutingLevel] > 7} {
          incr high_shapes
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7 && [$bterm getSigType] ni {POWER GROUND}} {
        incr high_shapes
      }
    }
  }
}
result signal_layers [expr {$high_shapes == 0}] "$high_shapes signal shapes on M8 or M9"

# reserved M7 tracks
# Every third M7 track from the die's west edge, 64 nm apart from 16 nm on, is the column
# buses'. No shape of the slice may overlap the 32 nm wire on one of them.
set m7 [$tech findLayer M7]
set pitch [expr {round(0.064 * $dbu)}]
set offset [expr {round(0.016 * $dbu)}]
set half [expr {round(0.016 * $dbu)}]
proc on_reserved_track {low high} {
  global pitch offset half
  set step [expr {3 * $pitch}]
  for {set x [expr {$offset + $step * int(floor(($low - $half - $offset) / double($step)))}]} {$x - $half < $high} {incr x $step} {
    if {$x + $half > $low} {
      return 1
    }
  }
  return 0
}
proc touches_m7 {box} {
  global m7
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [expr {[$via getTopLayer] == $m7 || [$via getBottomLayer] == $m7}]
  }
  return [expr {[$box getTechLayer] == $m7}]
}
set on_reserved 0
set m7_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[touches_m7 $box]} {
        incr m7_shapes
        if {[on_reserved_track [$box xMin] [$box xMax]]} {
          incr on_reserved
          if {$on_reserved <= 5} {
            puts "  [$net getName] special shape at [microns [$box xMin]] [microns [$box yMin]]"
          }
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        set layer [$shape cget -layer]
        if {[$layer getName] in {M7 V6 V7}} {
          incr m7_shapes
          if {[on_reserved_track [$box xMin] [$box xMax]]} {
            incr on_reserved
            if {$on_reserved <= 5} {
              puts "  [$net getName] wire at [microns [$box xMin]] [microns [$box yMin]]"
            }
          }
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] == $m7} {
        incr m7_shapes
        if {[on_reserved_track [$box xMin] [$box xMax]]} {
          incr on_reserved
        }
      }
    }
  }
}
result reserved_tracks [expr {$on_reserved == 0}] "$on_reserved of $m7_shapes M7 shapes on a reserved track"
set centres {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] == $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] && [$box getDX] >= 2 * $half} {
    dict set centres [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set reserved 0
set blocked 0
for {set x $offset} {$x < [$die xMax]} {incr x [expr {3 * $pitch}]} {
  incr reserved
  if {[dict exists $centres $x]} {
    incr blocked
  }
}
result reserved_blockages [expr {$blocked == $reserved}] "$blocked of $reserved reserved tracks blocked over the die height"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr unconnected
      }
    }
  }
}
result supplies [expr {$unconnected == 0}] "$unconnected supply pins unconnected or on the wrong net"

# density map
# Standard-cell area over the free area of 10 um bins, free meaning outside macros and their
# keep-outs.
set bin [expr {10 * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set used($row,$column) 0.0
    set free($row,$column) [expr {double(min($bin, [$core xMax] - [$core xMin] - $column * $bin)) * min($bin, [$core yMax] - [$core yMin] - $row * $bin)}]
  }
}
proc add_area {array x1 y1 x2 y2 sign} {
  upvar $array map
  global core bin columns rows
  for {set row [expr {max(0, ($y1 - [$core yMin]) / $bin)}]} {$row < $rows && $row * $bin + [$core yMin] < $y2} {incr row} {
    for {set column [expr {max(0, ($x1 - [$core xMin]) / $bin)}]} {$column < $columns && $column * $bin + [$core xMin] < $x2} {incr column} {
      set bx1 [expr {[$core xMin] + $column * $bin}]
      set by1 [expr {[$core yMin] + $row * $bin}]
      set overlap [expr {double(max(0, min($x2, $bx1 + $bin) - max($x1, $bx1))) * max(0, min($y2, $by1 + $bin) - max($y1, $by1))}]
      set map($row,$column) [expr {$map($row,$column) + $sign * $overlap}]
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    add_area free [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}] -1
  } else {
    add_area used [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
  }
}
set worst 0.0
set worst_at ""
set map_file [open $::env(DENSITY_MAP) w]
puts $map_file "# standard-cell density of 10 um bins, north row first"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < $columns} {incr column} {
    if {$free($row,$column) > 0.25 * $bin * $bin} {
      set density [expr {$used($row,$column) / $free($row,$column)}]
      lappend line [format %.2f $density]
      if {$density > $worst} {
        set worst $density
        set worst_at [format "(%.0f, %.0f) um" [microns [expr {[$core xMin] + $column * $bin}]] [microns [expr {[$core yMin] + $row * $bin}]]]
      }
    } else {
      lappend line "  -- "
    }
  }
  puts $map_file [join $line " "]
}
close $map_file
puts [format "INFO density: worst bin %.2f at %s, map in %s" $worst $worst_at $::env(DENSITY_MAP)]

# spare cells
# Every standard cell with logic must lie within reach of a spare cluster, measured from the
# cell's centre to the centre of the cluster's cells. Each cluster holds the whole set of
# functions and stays fixed where it was placed.
set reach_limit [expr {[info exists ::env(SPARE_REACH_LIMIT)] ? $::env(SPARE_REACH_LIMIT) : 15.0}]
set spare_set {inv 2 nand2 1 nor2 1 ao21 2 oa21 2 ao22 1 xor2 1 flop 1 tielo 1 tiehi 1}
set spare_cells 0
set logic_cells {}
set functions {}
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
      || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster function]} {
    incr spare_cells
    dict incr functions $function
    dict incr members($cluster) $function
    if {[info exists extent($cluster)]} {
      lassign $extent($cluster) x1 y1 x2 y2
      set extent($cluster) [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
      set extent($cluster) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose [$inst getName]
    }
  } else {
    lappend logic_cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set centres {}
set incomplete {}
foreach cluster [lsort [array names extent]] {
  lassign $extent($cluster) x1 y1 x2 y2
  lappend centres [list spare_$cluster [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  dict for {function wanted} $spare_set {
    if {![dict exists $members($cluster) $function] || [dict get $members($cluster) $function] < $wanted} {
      lappend incomplete spare_$cluster
      break
    }
  }
}
if {$stage eq "floorplan" && ![llength $centres]} {
  puts "INFO spares: none yet at the floorplan"
} else {
  set reach 0
  set farthest ""
  foreach cell $logic_cells {
    lassign $cell name x y
    set nearest 1e12
    set nearest_cluster ""
    foreach centre $centres {
      set distance [expr {abs([lindex $centre 1] - $x) + abs([lindex $centre 2] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_cluster $centre
      }
    }
    if {$nearest > $reach} {
      set reach $nearest
      set farthest [list $name $x $y $nearest_cluster]
    }
  }
  set counts [lmap function [dict keys $spare_set] {format "%s %d" $function [expr {[dict exists $functions $function] ? [dict get $functions $function] : 0}]}]
  puts [format "INFO spares: %d clusters, %d cells (%s), %.2f%% of the %d other cells with logic" \
    [llength $centres] $spare_cells [join $counts ", "] [expr {100.0 * $spare_cells / max(1, [llength $logic_cells])}] [llength $logic_cells]]
  result spare_clusters [expr {[llength $centres] > 0 && ![llength $incomplete] && ![llength $loose]}] \
    [string trimright "[llength $centres] clusters, [llength $incomplete] without the whole set, [llength $loose] spare cells not fixed [lrange [concat $incomplete $loose] 0 4]"]
  if {[llength $centres]} {
    lassign $farthest name x y cluster
    result spare_reach [expr {[microns $reach] <= $reach_limit}] \
      [format "largest %.2f um, from %s at (%.2f, %.2f) to %s at (%.2f, %.2f), limit %.1f um" [microns $reach] \
      $name [microns $x] [microns $y] [lindex $cluster 0] [microns [lindex $cluster 1]] [microns [lindex $cluster 2]] $reach_limit]
  } else {
    result spare_reach 0 "no spare clusters"
  }
}

# scan chains
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc single_input {inst} {
  set inputs 0
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

# Scan inputs and scan outputs that a net reaches through buffers, inverters and the scan
# output gates. Repair may hang a scan input on any copy of its signal, inverted pairs too.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match AND2* $master] || [single_input $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Spare flops are left out of the cover, since they stay outside the chains until an ECO uses
# one.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
    set source_of([$inst getName]) [clock_source [$inst findITerm CLK]]
  }
}
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stage eq "floorplan" && $stitched == 0} {
  puts "INFO chains: not stitched yet at the floorplan, $scan_flops scan flops"
} else {
  set chain_clock {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_core 8 clk_fab 9 clk_ring}
  set in_chains 0
  dict for {port clock} $chain_clock {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set length 0
    set clocks {}
    set end ""
    set problem ""
    set last ""
    while {$net ne "NULL" && $problem eq ""} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set problem "[llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      incr length
      set last $object
      dict set clocks $source_of([$object getName]) 1
      set net [[$object findITerm QN] getNet]
      if {$length > $scan_flops} {
        set problem "loop"
      }
    }
    incr in_chains $length
    set first_stage [expr {$last ne "" && [regexp {\.first_stage|\.pin_sampled\[0\]} [$last getName]]}]
    set ok [expr {$problem eq "" && $end eq "scan_out\[$port\]" && [dict keys $clocks] eq $clock && !$first_stage}]
    result chain $ok "scan_in\[$port\] to [expr {$end eq "" ? "nothing" : $end}], $length flops on [dict keys $clocks] (wanted $clock)[expr {$first_stage ? ", ends on a synchronizer's first stage" : ""}] $problem"
  }
  result chain_cover [expr {$in_chains == $scan_flops}] "$in_chains of $scan_flops scan flops in the ten chains"
}

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
