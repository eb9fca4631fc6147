proc passes_clock {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|CKINV|INV|HB|ICG)} [$master getName]]}]
}

# clock pins below a net, through buffers and gates
proc branch_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes_clock $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# mean late arrival, which with both corners loaded is that of SS
proc pins_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# mean early arrival, which with both corners loaded is that of FF
proc pins_mean_early {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_min_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc mean_arrival {net} {
  return [pins_mean [branch_sinks [[ord::get_db_block] findNet $net]]]
}

# clock pins below a net through buffers alone, a gate's clock pin counted as a sink
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [regexp {^(BUF|CKINV|INV|HB)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# register clock pins below a net, macros left out
proc register_sinks {net} {
  set pins {}
  foreach pin [branch_sinks $net] {
    if {![[[[[ord::get_db_block] findITerm $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# clk_core registers that launch the inputs that an SRAM clock pin samples: a read clock its
# read address and enable, a write clock the write address, data, mask and enable, a table's
# clock every input
proc launching_registers {clock_pin} {
  set macro [$clock_pin getInst]
  set prefix [dict get {rclk {raddr ren} wclk {waddr wdata wmask wen} clk {}} [[$clock_pin getMTerm] getName]]
  set inputs {}
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $name in {clk rclk wclk}} {
      continue
    }
    if {[llength $prefix] && [lsearch -exact $prefix [regsub {_in(\[.*)?$} $name {}]] < 0} {
      continue
    }
    lappend inputs [pin_name $iterm]
  }
  set clock_pins {}
  foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $start instance]]]
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {"clk_core" in [lmap clock [get_property [get_pins [pin_name $clock_pin]] clocks] {get_name $clock}]} {
      lappend clock_pins [pin_name $clock_pin]
    }
  }
  return [lsort -unique $clock_pins]
}

# tuning pads
# A tuning pad is a buffer in front of a gate's clock pin or a leaf buffer's input, named so that
# a later stage finds it again. The chain lists the pads nearest the pin first.
proc tune_chain {pin} {
  set chain {}
  set iterm [[ord::get_db_block] findITerm $pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match *_tune* [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  return $chain
}

proc add_tune_pad {pin cell} {
  set iterm [[ord::get_db_block] findITerm $pin]
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set name [string map {/ _ . _ \\ {} [ _ ] _} $pin]
  insert_buffer -load_pins [list $pin] -buffer_cell $cell -buffer_name ${name}_tune -net_name ${name}_tune
  $inst setDoNotTouch $held
}

proc remove_tune_pad {pin} {
  set iterm [[ord::get_db_block] findITerm $pin]
  set pad_net [$iterm getNet]
  set pad [[$pad_net getFirstOutput] getInst]
  set feed [[$pad findITerm A] getNet]
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  [$pad findITerm A] disconnect
  [$pad findITerm Y] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $iterm connect $feed
  $inst setDoNotTouch $held
}

proc set_masters {insts master} {
  foreach inst $insts {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $held
  }
}

proc pins_max_slew {pins} {
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property [get_pins $pin] slew_max_rise])}]
  }
  return $slew
}

# Tunes the mean arrival of the pins toward the target at SS and at FF by the number and cell of
# the pads in front of pin and the cell of the buffers given. The cells differ in how their delay
# scales from SS to FF, so both corners can be aimed at. A pad must gain 2 ps to be kept. Pad
# counts from lowest to highest are tried, and the clock slew at the pins stays under 50 ps, which
# leaves 10 ps to the limit for the routed wires. With reference pins given, the target is a lead
# ahead of their mean arrival at each corner.
proc tune_point {pin pins buffers target lowest highest pad_cells buffer_cells parasitics {reference {}}} {
  set chain [tune_chain $pin]
  while {[llength $chain] > $lowest} {
    remove_tune_pad $pin
    set chain [lrange $chain 1 end]
  }
  set choices {}
  for {set pads $lowest} {$pads <= $highest} {incr pads} {
    if {$pads > [llength $chain]} {
      add_tune_pad $pin [lindex $pad_cells 0]
      estimate_parasitics -$parasitics
      set chain [tune_chain $pin]
    }
    set earliest 1e12
    foreach pad_cell [expr {$pads ? $pad_cells : {none}}] {
      if {$pads} {
        set_masters $chain $pad_cell
      }
      foreach buffer_cell $buffer_cells {
        set_masters $buffers $buffer_cell
        lassign $target aim_late aim_early
        if {[llength $reference]} {
          set aim_late [expr {[pins_mean $reference] - $aim_late}]
          if {$aim_early ne ""} {
            set aim_early [expr {[pins_mean_early $reference] - $aim_early}]
          }
        }
        set late [pins_mean $pins]
        set early [pins_mean_early $pins]
        set earliest [expr {min($earliest, $late - $aim_late)}]
        set score [expr {abs($late - $aim_late) + ($aim_early eq "" ? 0.0 : abs($early - $aim_early)) + 2.0 * $pads}]
        lappend choices [list $pads $pad_cell $buffer_cell $late $early $score [pins_max_slew $pins]]
      }
    }
    if {$earliest > 0} {
      break
    }
  }

  # Where no choice keeps the slew under the limit, those within 1 ps of the least slew stand.
  set slew_limit [expr {max(50.0, [tcl::mathfunc::min {*}[lmap choice $choices {lindex $choice 6}]] + 1.0)}]
  set best {}
  set best_score 1e12
  foreach choice $choices {
    lassign $choice pads - - - - score slew
    if {$slew <= $slew_limit && $score < $best_score} {
      set best $choice
      set best_score $score
    }
  }
  lassign $best pads pad_cell buffer_cell
  while {[llength $chain] > $pads} {
    remove_tune_pad $pin
    set chain [lrange $chain 1 end]
  }
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  if {$pads} {
    set_masters $chain $pad_cell
  }
  set_masters $buffers $buffer_cell
  return [list $pads $pad_cell $buffer_cell [pins_mean $pins] [pins_mean_early $pins]]
}

# tuned clock points of the input and banks regions
# Each leaf buffer of ungated registers, each local gate and each SRAM clock pin is one point.
proc tune_points {} {
  set block [ord::get_db_block]
  set points {}
  foreach region {input banks} {
    set root [[[$block findInst u_gate_$region.u_icg] findITerm GCLK] getNet]
    set leaves {}
    foreach sink [tree_sinks $root] {
      set inst [$sink getInst]
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set leaf [[[$sink getNet] getFirstOutput] getInst]
      if {[string match BUF* [[$leaf getMaster] getName]] && ![string match *_tune* [$leaf getName]]} {
        dict set leaves [$leaf getName] $region
      }
    }
    dict for {leaf region} $leaves {
      lappend points [list leaf $region $leaf]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *.u_local_*.u_icg [$inst getName]]} {
      lappend points [list local [expr {[string match u_bank* [$inst getName]] ? "banks" : "input"}] [$inst getName]]
    }
  }
  return $points
}

proc vt_variants {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} size
  return [list ${size}_ASAP7_75t_SL ${size}_ASAP7_75t_L ${size}_ASAP7_75t_R]
}

proc gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# tree tuning
# Every tuned point of the input and banks regions is aimed at the one target. The regional roots
# come first, so that each region's latest local gate lands on the target at SS, and the FF target
# is then the classifier region's mean at FF. The leaves of ungated registers follow, then the
# local gates, and last the SRAM clock pins, which aim 10 ps ahead of the registers that launch
# the inputs they sample, at SS, where the lead is planned. At the tree stage the pads are chosen from none; on the
# global routes each point keeps, loses or gains one pad.
proc tune_tree {target parasitics stage} {
  set block [ord::get_db_block]
  set pad_cells {BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R}
  set local_cells {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_R}
  set driver_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
  set sram_lead 10.0
  set points [tune_points]
  set total_pads 0

  # regional roots
  foreach region {input banks drain classifier} {
    set gate [$block findInst u_gate_$region.u_icg]
    set loads [gate_loads $gate]
    if {[llength $loads] != 1} {
      error "clock tree: u_gate_$region.u_icg drives [llength $loads] cells, not its tree's root alone"
    }
    set pin [pin_name [[lindex $loads 0] findITerm A]]
    set pins [register_sinks [[$gate findITerm GCLK] getNet]]
    if {$stage eq "cts" && $region in {input banks}} {
      set latest ""
      set latest_mean -1e12
      foreach point $points {
        lassign $point kind point_region name
        if {$kind ne "local" || $point_region ne $region} {
          continue
        }
        set mean [mean_arrival [[[[$block findInst $name] findITerm GCLK] getNet] getName]]
        if {$mean > $latest_mean} {
          set latest $name
          set latest_mean $mean
        }
      }
      set pins [register_sinks [[[$block findInst $latest] findITerm GCLK] getNet]]
    }
    set current [llength [tune_chain $pin]]
    set range [expr {$stage eq "cts" ? {0 6} : [list [expr {max(0, $current - 1)}] [expr {$current + 1}]]}]
    lassign [tune_point $pin $pins {} [list $target ""] {*}$range $pad_cells {keep} $parasitics] pads cell - late early
    incr total_pads $pads
    puts [format "clock tree: root %s, %d pads of %s, %.1f ps at SS, %.1f ps at FF" $region $pads $cell $late $early]
  }
  set early_target [pins_mean_early [register_sinks [[[$block findInst u_gate_classifier.u_icg] findITerm GCLK] getNet]]]
  set targets [list $target $early_target]

  # leaves of ungated registers
  foreach point $points {
    lassign $point kind region name
    if {$kind ne "leaf"} {
      continue
    }
    set leaf [$block findInst $name]
    set pin [pin_name [$leaf findITerm A]]
    set pins [register_sinks [[$leaf findITerm Y] getNet]]
    set current [llength [tune_chain $pin]]
    set range [expr {$stage eq "cts" ? {0 2} : [list [expr {max(0, $current - 1)}] [expr {min(2, $current + 1)}]]}]
    lassign [tune_point $pin $pins [list $leaf] $targets {*}$range $pad_cells [vt_variants [[$leaf getMaster] getName]] $parasitics] pads cell buffer late early
    incr total_pads $pads
    puts [format "clock tree: leaf %s (%s), %d registers, %d pads of %s, %s, %.1f ps at SS, %.1f ps at FF" $name $region [llength $pins] $pads $cell $buffer $late $early]
  }

  # local gates
  foreach point $points {
    lassign $point kind region name
    if {$kind ne "local"} {
      continue
    }
    set gate [$block findInst $name]
    set pin [pin_name [$gate findITerm CLK]]
    set net [[$gate findITerm GCLK] getNet]
    set buffers [gate_loads $gate]
    set pins [branch_sinks $net]
    set current [llength [tune_chain $pin]]
    set range [expr {$stage eq "cts" ? {0 2} : [list [expr {max(0, $current - 1)}] [expr {min(2, $current + 1)}]]}]
    lassign [tune_point $pin $pins $buffers $targets {*}$range $pad_cells $local_cells $parasitics] pads cell buffer late early
    incr total_pads $pads

    # A group split over two buffers takes a cell for each half.
    if {[llength $buffers] > 1} {
      foreach half $buffers {
        set half_pins [branch_sinks [[$half findITerm Y] getNet]]
        set best $buffer
        set best_error 1e12
        foreach half_cell $local_cells {
          set_masters [list $half] $half_cell
          set error [expr {abs([pins_mean $half_pins] - $target) + abs([pins_mean_early $half_pins] - $early_target)}]
          if {$error < $best_error && [pins_max_slew $half_pins] <= 50.0} {
            set best $half_cell
            set best_error $error
          }
        }
        set_masters [list $half] $best
      }
      set late [pins_mean $pins]
      set early [pins_mean_early $pins]
    }
    puts [format "clock tree: local %s, %d pads of %s, %s, %.1f ps at SS, %.1f ps at FF" $name $pads $cell $buffer $late $early]
  }

  # SRAM clock pins
  set drivers {}
  foreach inst [$block getInsts] {
    if {[string match clk_core_sram_driver_* [$inst getName]]} {
      lappend drivers [$inst getName]
    }
  }
  foreach name $drivers {
    set driver [$block findInst $name]
    set pins [branch_sinks [[$driver findITerm Y] getNet]]
    set launch [launching_registers [$block findITerm [lindex $pins 0]]]
    if {![llength $launch]} {
      error "clock tree: no clk_core register launches the inputs that [lindex $pins 0] samples"
    }
    set gate [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    if {[string match *.u_port_*.u_icg [$gate getName]]} {
      set pin [pin_name [$gate findITerm CLK]]
    } else {
      set pin [pin_name [$driver findITerm A]]
    }
    set current [llength [tune_chain $pin]]
    set range [expr {$stage eq "cts" ? {0 1} : [list [expr {max(0, $current - 1)}] [expr {min(1, $current + 1)}]]}]
    lassign [tune_point $pin $pins [list $driver] [list $sram_lead ""] {*}$range $pad_cells $driver_cells $parasitics $launch] pads cell buffer late early
    incr total_pads $pads
    puts [format "clock tree: sram %s, %d launching registers, %d pads of %s, %s, lead %.1f ps at SS, %.1f ps at FF" \
      [lindex $pins 0] [llength $launch] $pads $cell $buffer [expr {[pins_mean $launch] - $late}] [expr {[pins_mean_early $launch] - $early}]]
  }
  puts [format "clock tree: %d tuning pads at a target of %.1f ps at SS and %.1f ps at FF" $total_pads $target $early_target]
}

# tree trim on the extracted wires
# Each tuned point takes the threshold voltage of its pads and buffers that brings it nearest the
# targets, with the number and size of its cells as routed. A cell's flavours share its footprint
# and pins, so the wires stand. The SRAM clock pins aim at their lead at SS alone, where the lead
# is planned.
proc trim_tree {target} {
  set block [ord::get_db_block]
  set early_target [pins_mean_early [register_sinks [[[$block findInst u_gate_classifier.u_icg] findITerm GCLK] getNet]]]
  set changed 0
  foreach point [tune_points] {
    lassign $point kind region name
    set inst [$block findInst $name]
    if {$kind eq "leaf"} {
      set pin [pin_name [$inst findITerm A]]
      set pins [register_sinks [[$inst findITerm Y] getNet]]
      set buffers [list $inst]
    } else {
      set pin [pin_name [$inst findITerm CLK]]
      set pins [branch_sinks [[$inst findITerm GCLK] getNet]]
      set buffers [gate_loads $inst]
    }
    set chain [tune_chain $pin]
    set pads [llength $chain]
    set pad_cells [expr {$pads ? [vt_variants [[[lindex $chain 0] getMaster] getName]] : {none}}]
    set before [lmap cell [concat $chain $buffers] {[$cell getMaster] getName}]
    if {[llength $buffers] == 1} {
      tune_point $pin $pins $buffers [list $target $early_target] $pads $pads $pad_cells \
        [vt_variants [[[lindex $buffers 0] getMaster] getName]] extracted
    } else {
      # The halves of a split group may differ in size, so each takes a flavour of its own size.
      tune_point $pin $pins {} [list $target $early_target] $pads $pads $pad_cells {keep} extracted
      foreach half $buffers {
        set half_pins [branch_sinks [[$half findITerm Y] getNet]]
        set best [[$half getMaster] getName]
        set best_error 1e12
        foreach half_cell [vt_variants $best] {
          set_masters [list $half] $half_cell
          set error [expr {abs([pins_mean $half_pins] - $target) + abs([pins_mean_early $half_pins] - $early_target)}]
          if {$error < $best_error && [pins_max_slew $half_pins] <= 50.0} {
            set best $half_cell
            set best_error $error
          }
        }
        set_masters [list $half] $best
      }
    }
    if {$before ne [lmap cell [concat $chain $buffers] {[$cell getMaster] getName}]} {
      incr changed
    }
  }
  set drivers {}
  foreach inst [$block getInsts] {
    if {[string match clk_core_sram_driver_* [$inst getName]]} {
      lappend drivers $inst
    }
  }
  foreach driver $drivers {
    set pins [branch_sinks [[$driver findITerm Y] getNet]]
    set launch [launching_registers [$block findITerm [lindex $pins 0]]]
    set gate [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    set pin [pin_name [expr {[string match *.u_port_*.u_icg [$gate getName]] ? [$gate findITerm CLK] : [$driver findITerm A]}]]
    set chain [tune_chain $pin]
    set pads [llength $chain]
    set pad_cells [expr {$pads ? [vt_variants [[[lindex $chain 0] getMaster] getName]] : {none}}]
    set before [lmap cell [concat $chain [list $driver]] {[$cell getMaster] getName}]
    lassign [tune_point $pin $pins [list $driver] {10.0 ""} $pads $pads $pad_cells \
      [vt_variants [[$driver getMaster] getName]] extracted $launch] - - - late early
    if {$before ne [lmap cell [concat $chain [list $driver]] {[$cell getMaster] getName}]} {
      incr changed
    }
    puts [format "clock tree: sram %s, lead %.1f ps at SS, %.1f ps at FF" [lindex $pins 0] \
      [expr {[pins_mean $launch] - $late}] [expr {[pins_mean_early $launch] - $early}]]
  }
  puts [format "clock tree: trim on the extracted wires, %d points changed flavour, target %.1f ps at SS and %.1f ps at FF" $changed $target $early_target]
  return $changed
}
