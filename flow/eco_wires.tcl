# Routed wires as lists of elements, one for each path of the wire as the router writes it:
#   seg LAYER X1 Y1 X2 Y2, via NAME X Y, patch LAYER X Y DX1 DY1 DX2 DY2
# Any other form of path stops the session, because the splice could not rebuild it exactly.

proc wire_elements {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH} {
      if {[$decoder getWireType] ne "ROUTED"} {
        error "net [$net getName]: wire type [$decoder getWireType] is not handled"
      }
      if {$path ne ""} {
        lappend paths $path
      }
      set path [list [[$decoder getLayer] getName]]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lappend path point {*}[$decoder getPoint]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend path via [[$decoder getTechVia] getName]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lappend path rect {*}[$decoder getRect]
    } else {
      error "net [$net getName]: wire opcode $op is not handled"
    }
  }
  if {$path ne ""} {
    lappend paths $path
  }

  set elements {}
  foreach path $paths {
    set layer [lindex $path 0]
    set steps [lrange $path 1 end]
    if {[llength $steps] == 6 && [lindex $steps 0] eq "point" && [lindex $steps 3] eq "point"} {
      lappend elements [list seg $layer {*}[lrange $steps 1 2] {*}[lrange $steps 4 5]]
    } elseif {[llength $steps] == 5 && [lindex $steps 0] eq "point" && [lindex $steps 3] eq "via"} {
      lappend elements [list via [lindex $steps 4] {*}[lrange $steps 1 2]]
    } elseif {[llength $steps] == 8 && [lindex $steps 0] eq "point" && [lindex $steps 3] eq "rect"} {
      lappend elements [list patch $layer {*}[lrange $steps 1 2] {*}[lrange $steps 4 7]]
    } else {
      error "net [$net getName]: path '$path' is not a segment, a via or a patch"
    }
  }
  return $elements
}

proc write_wire {net elements} {
  set tech [[ord::get_db] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength $elements] == 0} {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    lassign $element kind name
    switch $kind {
      seg {
        lassign [lrange $element 2 end] x1 y1 x2 y2
        $encoder newPath [$tech findLayer $name] ROUTED
        $encoder addPoint $x1 $y1
        $encoder addPoint $x2 $y2
      }
      via {
        lassign [lrange $element 2 end] x y
        set via [$tech findVia $name]
        $encoder newPath [$via getBottomLayer] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
      }
      patch {
        lassign [lrange $element 2 end] x y dx1 dy1 dx2 dy2
        $encoder newPath [$tech findLayer $name] ROUTED
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
      default {
        error "net [$net getName]: unknown element '$element'"
      }
    }
  }
  $encoder end
}

# layer and box of each shape of an element
proc element_shapes {element} {
  set tech [[ord::get_db] getTech]
  lassign $element kind name
  switch $kind {
    seg {
      lassign [lrange $element 2 end] x1 y1 x2 y2
      set half [expr {[[$tech findLayer $name] getWidth] / 2}]
      return [list [list $name \
        [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]]
    }
    via {
      lassign [lrange $element 2 end] x y
      set shapes {}
      foreach box [[$tech findVia $name] getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] \
          [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      return $shapes
    }
    patch {
      lassign [lrange $element 2 end] x y dx1 dy1 dx2 dy2
      return [list [list $name [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
    }
  }
  error "unknown element '$element'"
}

proc boxes_touch {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc elements_touch {a b} {
  foreach shape_a [element_shapes $a] {
    foreach shape_b [element_shapes $b] {
      if {[boxes_touch $shape_a $shape_b]} {
        return 1
      }
    }
  }
  return 0
}

# an element whose every shape lies on the given layers
proc element_within {element layers} {
  foreach shape [element_shapes $element] {
    if {[lindex $shape 0] ni $layers} {
      return 0
    }
  }
  return 1
}

# box of a pin on the layers of its shapes, as one box on each of its metal layers
proc iterm_boxes {iterm} {
  set box [$iterm getBBox]
  set boxes {}
  foreach layer {M1 M2} {
    lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc element_touches_iterm {element iterm} {
  foreach shape [element_shapes $element] {
    foreach pin [iterm_boxes $iterm] {
      if {[boxes_touch $shape $pin]} {
        return 1
      }
    }
  }
  return 0
}
