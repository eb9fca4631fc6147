proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# clocks at the middle of the west edge
# clk_core enters exactly at mid-height, where the trunk starts through the west gap, with the
# slower clocks a few tracks to either side.
place_pin -pin_name clk_core -layer M4 -location [list 0 $core_mid_y] -force_to_die_boundary
place_pin -pin_name clk_fab -layer M4 -location [list 0 [expr {$core_mid_y - 1.2}]] -force_to_die_boundary
place_pin -pin_name clk_ring -layer M4 -location [list 0 [expr {$core_mid_y + 1.2}]] -force_to_die_boundary

# ring input and output at mirrored heights
# Each ring output bit lies at the height of the same ring input bit, so that slices placed edge
# to edge join their ring by abutment. The offsets are whole M4 tracks above the trunk pin.
set ring_bits {valid data[0] data[1] data[2] data[3] data[4] data[5] data[6] data[7]}
set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
foreach bit $ring_bits {
  set y [expr {$core_mid_y + 1.92 + 0.48 * [lsearch -exact $ring_bits $bit]}]
  place_pin -pin_name ring_in_$bit -layer M4 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name ring_out_$bit -layer M4 -location [list $die_width $y] -force_to_die_boundary
}

# resets and scan in the west gap
set gap_low [expr {$core_mid_y - 6}]
set gap_high [expr {$core_mid_y + 6}]
set_io_pin_constraint -region left:$gap_low-$gap_high -pin_names [ports_matching $block {rst_* scan_*}]

# photon lanes between the tables, lane 0 on the west half
set lane_low [expr {$core_mid_x - $table_gap / 2 + 0.5}]
set lane_high [expr {$core_mid_x + $table_gap / 2 - 0.5}]
set_io_pin_constraint -region top:$lane_low-$core_mid_x -pin_names [ports_matching $block {photon0_*}]
set_io_pin_constraint -region top:$core_mid_x-$lane_high -pin_names [ports_matching $block {photon1_*}]

# result stream below the classifier and the result FIFO
set stream_low [expr {$core_mid_x - 20}]
set stream_high [expr {$core_mid_x + 20}]
set_io_pin_constraint -region bottom:$stream_low-$stream_high -pin_names [ports_matching $block {axis_*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
