source [file join [file dirname [info script]] .. setup.tcl]
set block_dir [file dirname [info script]]
set results $::env(RESULTS)

read_db $results/2_floorplan.odb
read_sdc $::env(SDC)
source $block_dir/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Puts a cell on the row under a point, on the first free sites from there eastwards, and locks it.
proc place_on_row {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    set fixed {}
    foreach other [$block getInsts] {
      if {[$other isPlaced] && [$other getPlacementStatus] ne "PLACED"} {
        set other_box [$other getBBox]
        if {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
          lappend fixed [list [$other_box xMin] [$other_box xMax]]
        }
      }
    }
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $fixed {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
          set x [expr {[$box xMin] + ([lindex $span 1] - [$box xMin] + $site - 1) / $site * $site}]
          set moved 1
        }
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    return
  }
  error "no row under [$inst getName] at $x $y"
}

# clock gates at the trunk taps
# The trunk ends in the middle of the centre column. Each gate sits at its own tap, offset
# towards its region, with its enable register two microns to the west on the same row.
set tap_offset [expr {round(4.0 * $dbu)}]
set register_offset [expr {round(2.0 * $dbu)}]
set taps [list \
  u_gate_input.u_icg $core_mid_x [expr {$core_mid_y + $tap_offset}] \
  u_gate_banks.u_icg [expr {$core_mid_x - $tap_offset}] $core_mid_y \
  u_gate_drain.u_icg [expr {$core_mid_x + $tap_offset}] $core_mid_y \
  u_gate_classifier.u_icg $core_mid_x [expr {$core_mid_y - $tap_offset}]]
foreach {name x y} $taps {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "clock gate $name not found"
  }
  place_on_row $gate $x $y

  set enable [[$gate findITerm ENA] getNet]
  set register ""
  for {set depth 0} {$depth < 3 && $register eq ""} {incr depth} {
    foreach term [$enable getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set driver [$term getInst]
      if {[string match SDFH* [[$driver getMaster] getName]]} {
        set register $driver
      } else {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            set enable [$input getNet]
          }
        }
      }
    }
  }
  if {$register eq ""} {
    error "no enable register found for $name"
  }
  place_on_row $register [expr {$x - $register_offset}] $y
  puts "clock gate $name at [$gate getLocation], enable register [$register getName]"
}

# first placement
set density 0.60
global_placement -density $density

# spare cells
source $block_dir/spares.tcl

# scan
stitch_scan_chains $results/scan_chains.tsv

# port buffers
# Every port but the clocks meets a buffer of its own, once the chains have taken over the scan
# ports. The clock ports are left to the trunk.
buffer_ports -inputs -outputs
global_placement -density $density -timing_driven -incremental

# repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
