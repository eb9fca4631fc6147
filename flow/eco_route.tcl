# Scratch session of a metal-only change: every net but the changed ones becomes special, with
# its wire as special shapes, so that the router treats it as fixed and can neither move nor
# reroute it. Only the changed nets are routed, on M2 to M4, and their wires are written out to
# be spliced into the edited database. Nothing of this session is kept but that file.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_def $results/7_eco_edit.def
source $results/eco_plan.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# A tapped net is routed here as a net of its own that holds its new pins and a block pin on
# each tap. The tap's element is left out of the fixed shapes, since the block pin stands in
# for it.
set routed {}
set tap_elements {}
dict for {name entry} $plan {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the plan is not in the design"
  }
  if {[dict get $entry mode] eq "whole"} {
    dict set routed $name $name
    continue
  }
  set branch [odb::dbNet_create $block eco_branch_[dict size $routed]]
  foreach {inst_name pin} [dict get $entry added] {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $branch
  }
  set index 0
  foreach tap [dict get $entry taps] {
    lassign $tap element shape
    lassign $shape layer x1 y1 x2 y2
    set bterm [odb::dbBTerm_create $branch [$branch getName]_tap$index]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    dict lappend tap_elements $name $element
    incr index
  }
  dict set routed [$branch getName] $name
}

# fixed shapes
# Shapes are taken as the database gives them, so that wider rules on clock nets keep their
# width. A tapped net is taken element by element to leave its taps out.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  if {[dict exists $tap_elements [$net getName]]} {
    set skip [dict get $tap_elements [$net getName]]
    foreach element [wire_elements $net] {
      if {$element in $skip} {
        continue
      }
      if {[lindex $element 0] eq "via"} {
        lassign $element kind via_name x y
        odb::dbSBox_create $swire [$tech findVia $via_name] $x $y NONE
      } else {
        foreach box [element_shapes $element] {
          lassign $box layer x1 y1 x2 y2
          odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        }
      }
    }
  } else {
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        if {[$shape getTechVia] eq "NULL"} {
          error "net [$net getName]: a block via is not handled"
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  incr held
}
puts "eco route: $held nets held, [dict size $routed] nets to route"

# route on M2 to M4
set_routing_layers -signal M2-M4
global_route -congestion_report_file $reports/eco_route_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 \
  -output_drc $reports/eco_route_drc.rpt -verbose 1

set file [open $results/eco_wires.tcl w]
set length 0
dict for {name target} $routed {
  set net [$block findNet $name]
  set elements [wire_elements $net]
  if {[llength $elements] == 0} {
    error "net $name was not routed"
  }
  foreach element $elements {
    if {![element_within $element {M1 V1 M2 V2 M3 V3 M4}]} {
      error "net $name has wire above M4: $element"
    }
  }
  # At a tap the router ends on the block pin that stood in for the kept via. Its stubs and
  # patches inside the pin go, a segment that runs through the via's centre ends there, and every
  # other point where the new wire reaches the pin gets a short segment to the via's centre, so
  # that the two wires join at the via and not only by overlap.
  if {$name ne $target} {
    foreach tap [dict get $plan $target taps] {
      lassign $tap tap_element tap_box
      lassign $tap_element tap_kind tap_via tap_x tap_y
      lassign $tap_box tap_layer bx1 by1 bx2 by2
      set inside {apply {{x y bx1 by1 bx2 by2} {expr {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2}}}}
      set kept {}
      set anchors {}
      set joined 0
      foreach element $elements {
        lassign $element kind layer x1 y1 x2 y2
        if {$kind eq "via"} {
          set via [$tech findVia $layer]
          if {([[$via getBottomLayer] getName] eq $tap_layer || [[$via getTopLayer] getName] eq $tap_layer)
              && [{*}$inside $x1 $y1 $bx1 $by1 $bx2 $by2]} {
            lappend anchors [list $x1 $y1]
          }
          lappend kept $element
          continue
        }
        if {$layer ne $tap_layer} {
          lappend kept $element
          continue
        }
        if {$kind eq "patch"} {
          lassign [lindex [element_shapes $element] 0] patch_layer px1 py1 px2 py2
          if {[{*}$inside $px1 $py1 $bx1 $by1 $bx2 $by2] && [{*}$inside $px2 $py2 $bx1 $by1 $bx2 $by2]} {
            continue
          }
          lappend kept $element
          continue
        }
        set first_in [{*}$inside $x1 $y1 $bx1 $by1 $bx2 $by2]
        set second_in [{*}$inside $x2 $y2 $bx1 $by1 $bx2 $by2]
        if {$first_in && $second_in} {
          continue
        }
        if {!$first_in && !$second_in} {
          lappend kept $element
          continue
        }
        if {$second_in} {
          lassign [list $x2 $y2 $x1 $y1] x1 y1 x2 y2
        }
        set through [expr {($y1 == $tap_y && $y2 == $tap_y && min($x1, $x2) <= $tap_x && $tap_x <= max($x1, $x2))
                        || ($x1 == $tap_x && $x2 == $tap_x && min($y1, $y2) <= $tap_y && $tap_y <= max($y1, $y2))}]
        if {$through} {
          lappend kept [list seg $layer $tap_x $tap_y $x2 $y2]
          set joined 1
        } else {
          lappend kept $element
          lappend anchors [list $x1 $y1]
        }
      }
      set elements $kept
      foreach anchor [lsort -unique $anchors] {
        lassign $anchor x y
        if {$x == $tap_x && $y == $tap_y} {
          set joined 1
          continue
        }
        if {$x != $tap_x} {
          lappend elements [list seg $tap_layer $x $y $tap_x $y]
        }
        if {$y != $tap_y} {
          lappend elements [list seg $tap_layer $tap_x $y $tap_x $tap_y]
        }
        set joined 1
      }
      if {!$joined} {
        error "net $target: the new wire does not reach its tap at $tap_x $tap_y"
      }
    }
  }
  puts $file [list dict set wires $target $elements]
  puts "eco route: $target, [llength $elements] elements"
}
close $file
