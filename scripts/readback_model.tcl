set corner $::env(READBACK_CORNER)
set abstract $::env(READBACK_ABSTRACT)
set model $::env(READBACK_MODEL)

# abstract
foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
read_lef $abstract
set master [[ord::get_db] findMaster pacc_slice]
if {$master eq "NULL"} {
  error "readback lef: no macro pacc_slice in $abstract"
}
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
lassign $::env(READBACK_DIE) die_width die_height
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  error "readback lef: pacc_slice is $width x $height um, not the die $die_width x $die_height um"
}
set signal_pins {}
set supply_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supply_pins [$term getName]
  } else {
    lappend signal_pins [$term getName]
  }
}

# Every reserved track (x = 0.016 + 0.192k um) must stay clear of the M7 obstructions by half a
# minimum wire on either side.
set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set offset [expr {round(0.016 * $units)}]
set pitch [expr {round(0.192 * $units)}]
set tracks [expr {([$master getWidth] - $offset) / $pitch + 1}]
set strips 0
set covered 0
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} {
    continue
  }
  incr strips
  set first [expr {int(ceil(double([$box xMin] - $half - $offset) / $pitch))}]
  if {$offset + $first * $pitch < [$box xMax] + $half} {
    incr covered
  }
}
if {$strips == 0 || $covered > 0} {
  error "readback lef: $covered of $strips M7 obstructions cover a reserved track"
}
puts [format "readback lef %s: pacc_slice %.3f x %.3f um, %d signal and %d supply pins, %d reserved M7 tracks open between %d obstructions" \
  $corner $width $height [llength $signal_pins] [llength $supply_pins] $tracks $strips]

# timing model
foreach library $::env(READBACK_LIBS) {
  read_liberty $library
}
read_liberty $model
if {![llength [get_libs -quiet pacc_slice_$corner]]} {
  error "readback model $corner: $model holds no library pacc_slice_$corner"
}

# same pins in both views, a bus standing for its bits in the model
set buses {}
foreach name $signal_pins {
  if {[regexp {^([^\[]+)\[\d+\]$} $name -> bus]} {
    dict set buses $bus 1
  }
}
set missing {}
foreach name $signal_pins {
  if {![llength [get_lib_pins -quiet pacc_slice_$corner/pacc_slice/$name]]} {
    lappend missing $name
  }
}
set model_bits 0
foreach pin [get_lib_pins -quiet pacc_slice_$corner/pacc_slice/*] {
  set name [get_name $pin]
  if {[$master findMTerm $name] ne "NULL"} {
    incr model_bits
  } elseif {![dict exists $buses $name]} {
    lappend missing $name
  }
}
if {[llength $missing] || $model_bits != [llength $signal_pins]} {
  error "readback model $corner: pins differ between the abstract and the model: $missing"
}

# small top with registers on six ports
read_verilog tests/readback/readback_top.v
link_design readback_top
read_sdc tests/readback/readback_top.sdc
set slice [get_cells u_slice]
set linked [get_full_name [get_property $slice liberty_cell]]
if {$linked ne "pacc_slice_$corner/pacc_slice"} {
  error "readback model $corner: u_slice linked to $linked"
}
set instance [[ord::get_db_block] findInst u_slice]
if {[[$instance getMaster] getName] ne "pacc_slice" || ![[$instance getMaster] isBlock]} {
  error "readback model $corner: u_slice is not placed on the abstract's block"
}

# paths through the model's arcs
set slacks {}
set paths 0
foreach {port direction} {
  photon0_valid input photon0_ready output
  axis_tready input axis_tvalid output
  ring_in_valid input ring_out_valid output
} {
  set pin [get_pins u_slice/$port]
  foreach delay {max min} {
    if {$direction eq "input"} {
      set path [find_timing_paths -to $pin -path_delay $delay]
    } else {
      set path [find_timing_paths -through $pin -path_delay $delay]
    }
    if {[llength $path] != 1} {
      error "readback model $corner: no $delay path through u_slice/$port"
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "readback model $corner: $delay path through u_slice/$port has no slack"
    }
    if {[expr {$direction eq "input" ? $end : $start}] ne "u_slice/$port"} {
      error "readback model $corner: $delay path through u_slice/$port runs from $start to $end"
    }
    report_checks -to [get_property $path endpoint] -through $pin -path_delay $delay -format full_clock_expanded
    puts [format "path %s %s: %+.1f ps from %s to %s" $port $delay $slack $start $end]
    dict lappend slacks $delay $slack
    incr paths
  }
}
puts [format "readback model %s: library %s, %d pins as in the abstract, linked in readback_top, %d paths through the slice, setup %+.1f ps, hold %+.1f ps" \
  $corner pacc_slice_$corner $model_bits $paths \
  [tcl::mathfunc::min {*}[dict get $slacks max]] [tcl::mathfunc::min {*}[dict get $slacks min]]]
