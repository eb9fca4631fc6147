set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_mid_x [expr {($core_lx + $core_ux) / 2}]
set core_mid_y [expr {($core_ly + $core_uy) / 2}]

set tables {}
set banks {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 { lappend tables $inst }
    fakeregfile_128x64 { lappend banks $inst }
  }
}
if {[llength $tables] != 2 || [llength $banks] != 8} {
  error "expected 2 tables and 8 banks, found [llength $tables] and [llength $banks]"
}

# Every macro has its pins on M4 at the left edge of its R0 view, so R0 faces west and MY
# faces east.
set macro_width 8.36
set bank_height 33.6
set table_height 42.0

# bank blocks
# Each side holds two facing pairs with the outer macro of each pair flush with the side edge.
# Stacked pairs leave a gap at mid-height for the trunk and the side pins, and pairs in the
# corners leave the middle band between them to the logic.
set channel $bank_channel
set bank_block_width [expr {2 * $macro_width + $channel}]
switch $bank_arrangement {
  stacked {
    set gap $bank_gap
    set lower_y [expr {$core_ly + floor(($core_mid_y - $gap / 2 - $bank_height - $core_ly) / 0.27) * 0.27}]
    set upper_y [expr {$core_ly + ceil(($core_mid_y + $gap / 2 - $core_ly) / 0.27) * 0.27}]
  }
  corners {
    set lower_y $core_ly
    set upper_y [expr {$core_ly + floor(($core_uy - $bank_height - $core_ly) / 0.27) * 0.27}]
  }
  default {
    error "unknown bank arrangement $bank_arrangement"
  }
}
set pair_places [list \
  [list $core_lx MY [expr {$core_lx + $macro_width + $channel}] R0] \
  [list [expr {$core_ux - $bank_block_width}] MY [expr {$core_ux - $macro_width}] R0]]
set index 0
foreach side $pair_places {
  lassign $side outer_x outer_orient inner_x inner_orient
  foreach y [list $upper_y $lower_y] {
    place_macro -macro_name [[lindex $banks $index] getName] -location [list $outer_x $y] \
      -orientation $outer_orient
    place_macro -macro_name [[lindex $banks [expr {$index + 1}]] getName] -location [list $inner_x $y] \
      -orientation $inner_orient
    incr index 2
  }
}

# tables
# Both stand on either side of the centre line with their pins facing each other across the lane
# logic, flush with the north edge or just below the north pairs. Their origin goes down to the
# M4 pitch, which puts the pins on tracks and the top edge up to 48 nm short of its aim.
switch $table_place {
  north {
    set table_top $core_uy
  }
  below_pairs {
    set table_top [expr {$upper_y - 1.08}]
  }
  default {
    error "unknown table place $table_place"
  }
}
set table_y [expr {floor(($table_top - $table_height) / 0.048) * 0.048}]
place_macro -macro_name [[lindex $tables 0] getName] \
  -location [list [expr {$core_mid_x - $table_gap / 2 - $macro_width}] $table_y] -orientation MY
place_macro -macro_name [[lindex $tables 1] getName] \
  -location [list [expr {$core_mid_x + $table_gap / 2}] $table_y] -orientation R0

# pin edges between M5 tracks
# An M5 track that crosses a macro's 24 nm pin edge lets the router drop a via into the pin,
# whose M4 enclosure then runs into the macro's supply rectangles. Each macro is moved by the
# least whole nanometres that keep every M5 track 6 nm clear of its pin edge, and a flush macro
# only away from its core edge.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_pitch [lindex [$m5_grid getGridPatternX 0] 2]
set m5_origin [lindex [$m5_grid getGridPatternX 0] 0]
set pin_width [expr {round(0.024 * $dbu)}]
set clearance [expr {round(0.006 * $dbu)}]
foreach inst [concat $banks $tables] {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set pin_offset [expr {[$inst getOrient] eq "MY" ? [$box getDX] - $pin_width : 0}]
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15 16 -16 17 -17 18 -18 19 -19 20 -20 21 -21 22 -22 23 -23 24 -24} {
    set low [expr {$x + $shift + $pin_offset - $clearance}]
    set high [expr {$x + $shift + $pin_offset + $pin_width + $clearance}]
    set track [expr {$m5_origin + int(ceil(double($low - $m5_origin) / $m5_pitch)) * $m5_pitch}]
    set inside [expr {$x + $shift >= [$core xMin] && $x + $shift + [$box getDX] <= [$core xMax]}]
    if {$track > $high && $inside} {
      break
    }
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus LOCKED
  puts "macro [$inst getName] [$inst getOrient] at [expr {($x + $shift) / double($dbu)}] [expr {$y / double($dbu)}]"
}

# keep-outs
# Rows stop one micron short of the macros in x, which keeps the M4 pin edge clear for access,
# and two rows short in y.
set macro_halo_x 1.08
set macro_halo_y 0.54

# The bank blocks' mid-height gaps hold the clock trunk and the routes to the side pins, so the
# placer keeps its logic out of them. Buffers may still go there.
if {$bank_arrangement eq "stacked"} {
  foreach block_x [list $core_lx [expr {$core_ux - $bank_block_width}]] {
    set blockage [odb::dbBlockage_create $block \
      [expr {round($block_x * $dbu)}] \
      [expr {round(($lower_y + $bank_height + $macro_halo_y) * $dbu)}] \
      [expr {round(($block_x + $bank_block_width) * $dbu)}] \
      [expr {round(($upper_y - $macro_halo_y) * $dbu)}]]
    $blockage setSoft
  }
}
