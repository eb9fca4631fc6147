#!/usr/bin/env tclsh
# usage: slvt_share.tcl NETLIST.v|LAYOUT.def [-limit PERCENT]

set limit 35.0
set path ""
set arguments $argv
while {[llength $arguments] > 0} {
  set arguments [lassign $arguments word]
  if {$word eq "-limit"} {
    set arguments [lassign $arguments limit]
  } else {
    set path $word
  }
}
if {$path eq "" || ![string is double -strict $limit]} {
  puts stderr "usage: slvt_share.tcl NETLIST.v|LAYOUT.def \[-limit PERCENT\]"
  exit 2
}
if {![file readable $path]} {
  puts stderr "slvt_share: cannot read $path"
  exit 1
}

# cell names of every instance
set masters {}
set channel [open $path]
if {[string match *.def $path]} {
  set declared -1
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
      set inside 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      lappend masters $master
    } elseif {$inside && [regexp {^\s*-} $line]} {
      puts stderr "slvt_share: unreadable component line: $line"
      exit 1
    }
  }
  if {$declared != [llength $masters]} {
    puts stderr "slvt_share: $path declares $declared components, [llength $masters] read"
    exit 1
  }
} else {
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(} $line -> master name]
        && ![regexp {^(module|input|output|inout|wire|assign|reg)$} $master]} {
      lappend masters $master
    }
  }
}
close $channel

# Fill, tap and decap cells carry no logic, so they count on neither side.
set standard 0
set slvt 0
set macros 0
set physical 0
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$} $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    incr standard
    if {$flavour eq "SL"} {
      incr slvt
    }
  } elseif {[regexp {^fake(ram|regfile)} $master]} {
    incr macros
  } else {
    puts stderr "slvt_share: unknown cell $master in $path"
    exit 1
  }
}
if {$standard == 0} {
  puts stderr "slvt_share: no standard cells in $path"
  exit 1
}

set share [expr {100.0 * $slvt / $standard}]
puts [format "%s: %d SLVT of %d standard cells (%.2f%%), limit %.2f%%, %d macros and %d fill, tap and decap cells not counted" \
  $path $slvt $standard $share $limit $macros $physical]
if {$share > $limit} {
  puts "SLVT SHARE FAIL"
  exit 1
}
puts "SLVT SHARE PASS"
