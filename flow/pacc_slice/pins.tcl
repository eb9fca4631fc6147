# pins from the pin file
# Every signal pin goes exactly where the layout's pin file has it, so that the abstract of the
# release that wrote the file still fits at chip level. The supply pins are left to the power
# grid.
set pin_file $::env(PIN_FILE)
set channel [open $pin_file]
set pin_rows [split [read $channel] \n]
close $channel

set pins {}
foreach line $pin_rows {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [regexp -inline {^(\S+)\t(INPUT|OUTPUT|INOUT)\t(M\d)\t(-?\d+)\t(-?\d+)\tN\t(-?\d+)\t(-?\d+)\t(-?\d+)\t(-?\d+)$} $line]
  if {![llength $fields]} {
    error "$pin_file: cannot read '$line'"
  }
  set name [lindex $fields 1]
  if {[dict exists $pins $name]} {
    error "$pin_file: $name listed twice"
  }
  dict set pins $name [lrange $fields 2 end]
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set unlisted {}
foreach name $ports {
  if {![dict exists $pins $name]} {
    lappend unlisted $name
  }
}
set stray {}
foreach name [dict keys $pins] {
  if {$name ni $ports} {
    lappend stray $name
  }
}
if {[llength $unlisted] || [llength $stray]} {
  error "pin file and netlist differ: ports not in $pin_file: $unlisted, rows without a port: $stray"
}

# The pin file is in nm and place_pin takes the centre and size of the shape in um.
foreach name $ports {
  lassign [dict get $pins $name] direction layer x y xmin ymin xmax ymax
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne $direction} {
    error "$name is [$bterm getIoType] in the netlist and $direction in $pin_file"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x + ($xmin + $xmax) / 2.0) / 1000}] [expr {($y + ($ymin + $ymax) / 2.0) / 1000}]] \
    -pin_size [list [expr {($xmax - $xmin) / 1000.0}] [expr {($ymax - $ymin) / 1000.0}]]
}
puts "pins: [llength $ports] placed from [file tail $pin_file]"
