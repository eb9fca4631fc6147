# Checks leave the spares out by the prefix spare_ of their names.
set db [ord::get_db]

# Clusters are planned to reach 14.5 um, half a micron inside the check's limit of 15, which
# leaves room for the cells' own widths and the spread of each cluster.
set spare_reach [expr {round(14.5 * $dbu)}]
set spare_rows {
  {NAND2x1 nand2 NOR2x1 nor2 INVx1 inv INVx1 inv AO22x1 ao22}
  {AO21x1 ao21 AO21x1 ao21 TIELOx1 tielo XOR2x1 xor2}
  {OA21x2 oa21 OA21x2 oa21 TIEHIx1 tiehi}
  {SDFHx1 flop}
}

set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set cluster_width 0
foreach cells $spare_rows {
  set width 0
  foreach {master function} $cells {
    incr width [[$db findMaster ${master}_ASAP7_75t_R] getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set half_width [expr {$cluster_width / 2 + round(0.5 * $dbu)}]

# standard-cell area
# The rows stop at every macro's halo, so they are the area that spares may take and the area
# whose cells they must reach.
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
  lappend row_spans($index) [list [$box xMin] [$box xMax]]
  set row_orient($index) [$row getOrient]
}

# Clusters keep off the clock trunk's line, from the clk_core pin to the middle of the core, and
# off the locked regional clock gates there, where the trunk buffers, tap buffers and enable
# registers are placed later.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_gate_*.u_icg [$inst getName]]} {
    lappend gates [$inst getBBox]
  }
}
set hub [list [tcl::mathfunc::min {*}[lmap box $gates {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $gates {$box yMin}]] \
  [tcl::mathfunc::max {*}[lmap box $gates {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $gates {$box yMax}]]]
set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
set keep_off [list $hub [list [$core xMin] $trunk_y [lindex $hub 0] $trunk_y]]
set keep_off_margin [expr {round(1.0 * $dbu)}]

proc spare_fits {x y} {
  global row_spans row_height half_width keep_off keep_off_margin clusters core
  set low_row [expr {int(round(double($y - [$core yMin]) / $row_height)) - 2}]
  for {set index $low_row} {$index < $low_row + 4} {incr index} {
    set inside 0
    if {[info exists row_spans($index)]} {
      foreach span $row_spans($index) {
        if {[lindex $span 0] <= $x - $half_width && [lindex $span 1] >= $x + $half_width} {
          set inside 1
        }
      }
    }
    if {!$inside} {
      return 0
    }
  }
  foreach box $keep_off {
    lassign $box x1 y1 x2 y2
    if {$x + $half_width > $x1 - $keep_off_margin && $x - $half_width < $x2 + $keep_off_margin
        && $y + 2 * $row_height > $y1 - $keep_off_margin && $y - 2 * $row_height < $y2 + $keep_off_margin} {
      return 0
    }
  }
  foreach cluster $clusters {
    if {abs([lindex $cluster 0] - $x) < 2 * $half_width && abs([lindex $cluster 1] - $y) < 4 * $row_height} {
      return 0
    }
  }
  return 1
}

# coverage targets
# Points on every row, half a micron apart, stand for the cells to be reached. They are kept in
# 5 um bins so that a cluster only visits the targets near it.
set bin [expr {round(5.0 * $dbu)}]
set step [expr {round(0.5 * $dbu)}]
set target_x {}
set target_y {}
set covered {}
foreach index [lsort -integer [array names row_spans]] {
  set y [expr {[$core yMin] + $index * $row_height + $row_height / 2}]
  foreach span $row_spans($index) {
    for {set x [expr {[lindex $span 0] + $step / 2}]} {$x < [lindex $span 1]} {incr x $step} {
      lappend bins([expr {$x / $bin}],[expr {$y / $bin}]) [llength $target_x]
      lappend target_x $x
      lappend target_y $y
      lappend covered 0
    }
  }
}

proc targets_near {x y distance uncovered_only} {
  global bins bin target_x target_y covered
  set found {}
  for {set bx [expr {($x - $distance) / $bin}]} {$bx <= ($x + $distance) / $bin} {incr bx} {
    for {set by [expr {($y - $distance) / $bin}]} {$by <= ($y + $distance) / $bin} {incr by} {
      if {![info exists bins($bx,$by)]} {
        continue
      }
      foreach id $bins($bx,$by) {
        if {$uncovered_only && [lindex $covered $id] > 0} {
          continue
        }
        if {abs([lindex $target_x $id] - $x) + abs([lindex $target_y $id] - $y) <= $distance} {
          lappend found $id
        }
      }
    }
  }
  return $found
}

proc add_cluster {x y origin} {
  global clusters covered spare_reach
  lappend clusters [list $x $y $origin]
  foreach id [targets_near $x $y $spare_reach 0] {
    lset covered $id [expr {[lindex $covered $id] + 1}]
  }
}

# The free spot within reach of a point that covers the most of the given targets, the nearest
# of equals, on a grid of one micron by four rows.
proc best_spot {x y ids} {
  global spare_reach row_height core dbu target_x target_y
  set best {}
  set best_score -1
  set best_distance 0
  set grid [expr {round(1.0 * $dbu)}]
  for {set dy [expr {-$spare_reach / (4 * $row_height) * 4 * $row_height}]} {$dy <= $spare_reach} {incr dy [expr {4 * $row_height}]} {
    set cy [expr {$y + $dy}]
    set cy [expr {[$core yMin] + round(double($cy - [$core yMin]) / $row_height) * $row_height}]
    for {set dx [expr {-($spare_reach - abs($dy)) / $grid * $grid}]} {$dx <= $spare_reach - abs($dy)} {incr dx $grid} {
      set cx [expr {$x + $dx}]
      if {![spare_fits $cx $cy]} {
        continue
      }
      set score 0
      foreach id $ids {
        if {abs([lindex $target_x $id] - $cx) + abs([lindex $target_y $id] - $cy) <= $spare_reach} {
          incr score
        }
      }
      set distance [expr {abs($dx) + abs($cy - $y)}]
      if {$score > $best_score || ($score == $best_score && $distance < $best_distance)} {
        set best [list $cx $cy]
        set best_score $score
        set best_distance $distance
      }
    }
  }
  return $best
}

# staggered lattice
# Points stand at every other crossing of a grid fitted to the core, so each point reaches a
# diamond that meets its neighbours' and the core's edges. Both pitches stay under the reach,
# which bounds the distance from any place to the nearest point by their mean.
set columns [expr {int(ceil(double([$core dx]) / $spare_reach))}]
set lines [expr {int(ceil(double([$core dy]) / $spare_reach))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $lines}]
set clusters {}
set displaced {}
for {set line 0} {$line <= $lines} {incr line} {
  for {set column [expr {$line % 2}]} {$column <= $columns} {incr column 2} {
    set x [expr {round([$core xMin] + $column * $pitch_x)}]
    set x [expr {min(max($x, [$core xMin] + $half_width), [$core xMax] - $half_width)}]
    set y [expr {[$core yMin] + round($line * $pitch_y / $row_height) * $row_height}]
    set y [expr {min(max($y, [$core yMin] + 2 * $row_height), [$core yMax] - 2 * $row_height)}]
    if {[spare_fits $x $y]} {
      add_cluster $x $y lattice
    } else {
      lappend displaced [list $x $y]
    }
  }
}
set on_lattice [llength $clusters]

# A point on a macro or on the clock's keep-off moves to the free spot that best covers what the
# lattice left open around it, or is dropped if nothing there is open.
set dropped 0
foreach point $displaced {
  lassign $point x y
  set open [targets_near $x $y $spare_reach 1]
  if {![llength $open]} {
    incr dropped
    continue
  }
  set spot [best_spot $x $y $open]
  if {$spot eq ""} {
    error "spares: no free spot within reach of the lattice point at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
  add_cluster {*}$spot moved
}
set moved [expr {[llength $clusters] - $on_lattice}]

# Targets still open, such as corners beside a macro, get a cluster each until none is left.
set added 0
while {[set first [lsearch -exact $covered 0]] >= 0} {
  if {$added >= 20} {
    error "spares: targets still open after 20 added clusters"
  }
  set x [lindex $target_x $first]
  set y [lindex $target_y $first]
  set spot [best_spot $x $y [targets_near $x $y [expr {2 * $spare_reach}] 1]]
  if {$spot eq ""} {
    error "spares: no free spot within reach of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
  add_cluster {*}$spot added
  incr added
}

# A cluster whose every target another cluster also reaches is taken out again, the latest
# first.
set removed 0
for {set index [expr {[llength $clusters] - 1}]} {$index >= 0} {incr index -1} {
  lassign [lindex $clusters $index] x y
  set near [targets_near $x $y $spare_reach 0]
  set needed 0
  foreach id $near {
    if {[lindex $covered $id] < 2} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    foreach id $near {
      lset covered $id [expr {[lindex $covered $id] - 1}]
    }
    set clusters [lreplace $clusters $index $index]
    incr removed
  }
}
puts [format "spares: lattice %d x %d, pitch %.2f x %.2f um, reach %.1f um, %d clusters on the lattice, %d moved, %d dropped, %d added, %d removed, %d in all" \
  $columns $lines [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [expr {$spare_reach / double($dbu)}] \
  $on_lattice $moved $dropped $added $removed [llength $clusters]]

# sites held by fixed cells, row by row
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [$inst getPlacementStatus] eq "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set index [expr {([$box yMin] - [$core yMin]) / $row_height}]} {[$core yMin] + $index * $row_height < [$box yMax]} {incr index} {
    lappend held($index) [list [$box xMin] [$box xMax]]
  }
}

# cells
# Each cluster sits on four rows at its point and is locked, so later placement works around
# it. Every gate input and every pin of the flop hangs on the cluster's low tie, so the flop is
# neither clocked nor in a chain. Outputs stay open. Gates and tie cells are dont_touch, which
# keeps repair from sizing, buffering or removing them. The flop is left free, because the tree
# builder stops on a dont_touch flop.
set count 0
foreach cluster $clusters {
  lassign $cluster x y origin
  set name [format spare_%02d $count]
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  set low_row [expr {int(round(double($y - [$core yMin]) / $row_height)) - 2}]
  set row_index $low_row
  array unset numbers
  foreach cells $spare_rows {
    set width 0
    foreach {master function} $cells {
      incr width [[$db findMaster ${master}_ASAP7_75t_R] getWidth]
    }
    set row_y [expr {[$core yMin] + $row_index * $row_height}]
    set cursor [expr {[$core xMin] + ($x - $width / 2 - [$core xMin]) / $site_width * $site_width}]
    foreach {master function} $cells {
      set master [$db findMaster ${master}_ASAP7_75t_R]
      set cell_width [$master getWidth]
      set moved_on 1
      while {$moved_on} {
        set moved_on 0
        if {[info exists held($row_index)]} {
          foreach span $held($row_index) {
            if {[lindex $span 0] < $cursor + $cell_width && [lindex $span 1] > $cursor} {
              set cursor [expr {[$core xMin] + ([lindex $span 1] - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
              set moved_on 1
            }
          }
        }
      }
      set number [expr {[info exists numbers($function)] ? $numbers($function) : 0}]
      set numbers($function) [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master ${name}_${function}_$number]
      $inst setOrient $row_orient($row_index)
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus LOCKED
      lappend held($row_index) [list $cursor [expr {$cursor + $cell_width}]]
      incr cursor $cell_width

      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$function eq "tielo" || [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      if {$function ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
    incr row_index
  }
  puts [format "spares: cluster %s at %.2f %.2f um (%s)" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $origin]
  incr count
}
global_connect
