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
  # A new segment that ends on a tap is drawn to the tap's via, so that the two join at the
  # via's centre and not only by overlap.
  if {$name ne $target} {
    set joined 0
    foreach tap [dict get $plan $target taps] {
      lassign $tap tap_element tap_box
      lassign $tap_element tap_kind tap_via tap_x tap_y
      lassign $tap_box tap_layer bx1 by1 bx2 by2
      set index 0
      foreach element $elements {
        lassign $element kind layer x1 y1 x2 y2
        if {$kind eq "seg" && $layer eq $tap_layer} {
          foreach end {1 2} {
            set x [set x$end]
            set y [set y$end]
            if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
              if {$y1 == $y2 && $y1 == $tap_y} {
                set x$end $tap_x
              } elseif {$x1 == $x2 && $x1 == $tap_x} {
                set y$end $tap_y
              } else {
                continue
              }
              lset elements $index [list seg $layer $x1 $y1 $x2 $y2]
              incr joined
              break
            }
          }
        }
        incr index
      }
    }
    if {$joined < [llength [dict get $plan $target taps]]} {
      error "net $target: $joined of [llength [dict get $plan $target taps]] taps joined at their via"
    }
  }
  puts $file [list dict set wires $target $elements]
  puts "eco route: $target, [llength $elements] elements"
}
close $file
