source [file join [file dirname [info script]] .. setup.tcl]
set block_dir [file dirname [info script]]
source $::env(LAYOUT_PLAN)
set results $::env(RESULTS)

read_verilog $::env(NETLIST)
link_design pacc_slice
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# outline
# The die width must be a multiple of 1.728 um, which holds whole sites and whole periods of the
# reserved M7 tracks (0.192 um), so the reserved tracks keep their phase from slice to slice.
set row_height 0.27
set margin_x 0.81
set margin_y 0.54
set rows $::env(CORE_ROWS)
set die_width $::env(DIE_WIDTH)
if {abs($die_width / 1.728 - round($die_width / 1.728)) > 1e-6} {
  error "die width $die_width um is not a multiple of 1.728 um"
}
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
  $die_width $die_height $core_width $core_height $rows]

# routing tracks
source $platform/openRoad/make_tracks.tcl

# reserved M7 tracks
# Every third M7 track over the slice belongs to the array's column buses. Those tracks are
# taken out of the track grid and covered by a routing blockage of one wire's width, so neither
# the router nor the power grid puts a shape on them.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch 0.064
set m7_offset 0.016
set reserved_pitch [expr {3 * $m7_pitch}]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set grid [odb::dbTrackGrid_create $block $m7]
foreach shift {1 2} {
  $grid addGridPatternX [expr {round(($m7_offset + $shift * $m7_pitch) * $dbu)}] \
    [expr {int(($die_width - $m7_offset - $shift * $m7_pitch) / $reserved_pitch) + 1}] \
    [expr {round($reserved_pitch * $dbu)}]
}
$grid addGridPatternY [expr {round($m7_offset * $dbu)}] \
  [expr {int(($die_height - $m7_offset) / $m7_pitch) + 1}] [expr {round($m7_pitch * $dbu)}]
set half_width [expr {round([$m7 getWidth] / 2.0)}]
for {set x [expr {round($m7_offset * $dbu)}]} {$x < round($die_width * $dbu)} {incr x [expr {round($reserved_pitch * $dbu)}]} {
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] \
    [expr {round($die_height * $dbu)}]
}

set_routing_layers -signal M2-M7 -clock M2-M7

source $block_dir/macros.tcl

# taps
# A tap at most 25 um apart leaves every cell within the 30 um that the kit allows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source $block_dir/pins.tcl
source $block_dir/pdn.tcl
source $block_dir/scan.tcl
swap_scan_flops

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
