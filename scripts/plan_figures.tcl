# Figures of a macro plan on a placed or routed layout, as the plan's candidates are compared:
# wire length, the trunk's reach and the engines' distance to their macro pins.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  global dbu
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

# half-perimeter wire length of the signal nets
set hpwl 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre [$iterm getBBox]]
  }
  foreach bterm [$net getBTerms] {
    lappend points [centre [$bterm getBBox]]
  }
  if {[llength $points] < 2} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set hpwl [expr {$hpwl + ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}
puts [format "plan: hpwl %.0f um" $hpwl]

# trunk reach
# From the clk_core pin to the farthest clock gate, and from each gate to its farthest register.
set pin [centre [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]]
set trunk 0.0
set region 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gate [centre [$inst getBBox]]
  set trunk [expr {max($trunk, [distance $pin $gate])}]
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [list $gated]
  set farthest 0.0
  while {[llength $sinks]} {
    set net [lindex $sinks 0]
    set sinks [lrange $sinks 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT" || $load eq $inst} {
        continue
      }
      if {[regexp {^(BUF|CKINV|INV)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend sinks [$output getNet]
          }
        }
      } else {
        set farthest [expr {max($farthest, [distance $gate [centre [$iterm getBBox]]])}]
      }
    }
  }
  set region [expr {max($region, $farthest)}]
  puts [format "plan: gate %s %.1f um from the clock pin, farthest sink %.1f um" [$inst getName] [distance $pin $gate] $farthest]
}
puts [format "plan: trunk reach %.1f um, regional reach %.1f um" $trunk $region]

# engines to their macro pins
# The engine's cells keep its instance name as a prefix. Distances run from the middle of the
# macro's pin edge to the centre of the engine's cells and to its farthest cell.
set centre_worst 0.0
set far_worst 0.0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set engine [lindex [split [$macro getName] .] 0]
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend pins [centre [$iterm getBBox]]
    }
  }
  set edge [list [expr {[tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]}] \
    [expr {([tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]] + [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]) / 2}]]
  set xs {}
  set ys {}
  set far 0.0
  foreach inst [$block getInsts] {
    if {![string match $engine.* [$inst getName]] || $inst eq $macro} {
      continue
    }
    set point [centre [$inst getBBox]]
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
    set far [expr {max($far, [distance $edge $point])}]
  }
  set mean [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set centre_worst [expr {max($centre_worst, [distance $edge $mean])}]
  set far_worst [expr {max($far_worst, $far)}]
  puts [format "plan: %s %d cells, centre %.1f um and farthest %.1f um from its macro pins" $engine [llength $xs] [distance $edge $mean] $far]
}
puts [format "plan: engine to macro pins %.1f um (centre), %.1f um (farthest cell)" $centre_worst $far_worst]
