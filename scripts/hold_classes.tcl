set step $::env(HOLD_STEP)

# database as a DEF
if {$step eq "def"} {
  read_db $::env(HOLD_ODB)
  write_def $::env(HOLD_DEF)
  exit
}

foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
if {$step eq "time"} {
  foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
  }
}
if {![file exists $::env(HOLD_DEF)]} {
  error "hold classes: no database $::env(HOLD_DEF)"
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set clock_pins {CLK clk rclk wclk}

proc is_register {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB|DLY)} [$master getName]]
}

# endpoints below each buffer
# The walk passes buffers and logic alike and stops at register, macro and port inputs. A buffer
# that reaches a clock pin is part of a tree and is marked so.
if {$step eq "walk"} {
  set out [open $::env(HOLD_OUT) w]
  set buffers [open $::env(HOLD_BUFFERS)]
  while {[gets $buffers line] >= 0} {
    lassign [split $line \t] name
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      error "hold classes: $name not in $::env(HOLD_DEF)"
    }
    set master [$buffer getMaster]
    if {![is_buffer $master]} {
      error "hold classes: $name is a [$master getName], not a buffer"
    }
    set clock 0
    set logic 0
    set found {}
    set seen {}
    set nets [list [[$buffer findITerm Y] getNet]]
    while {[llength $nets] && [dict size $seen] < 400} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict set found [$bterm getName] port
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set sink_master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_register $sink_master]} {
          if {$pin in $clock_pins} {
            set clock 1
          } else {
            dict set found "[$inst getName]/$pin" [$sink_master getName]
          }
          continue
        }
        if {![is_buffer $sink_master]} {
          set logic 1
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    set cut [expr {[llength $nets] > 0}]
    if {![dict size $found]} {
      puts $out [join [list $name [$master getName] $clock $logic $cut - -] \t]
    }
    dict for {endpoint kind} $found {
      puts $out [join [list $name [$master getName] $clock $logic $cut $endpoint $kind] \t]
    }
  }
  close $buffers
  close $out
  exit
}

if {$step ne "time"} {
  error "hold classes: unknown step $step"
}

# parasitics of the stage
# The constraints are read where the stage read them, because the port budgets take their
# reference register when they are read.
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
set_wire_rc -clock -layer M5
set parasitics $::env(HOLD_PARASITICS)
if {$parasitics eq "placement"} {
  read_sdc $::env(HOLD_SDC)
  estimate_parasitics -placement
} elseif {$parasitics eq "global"} {
  # The stage's global routes are not kept in its database, so they are made again with the
  # route stage's layers and adjustments.
  read_sdc $::env(HOLD_SDC)
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3-M7 0.25
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
} else {
  if {![file exists $parasitics]} {
    error "hold classes: no parasitics $parasitics"
  }
  if {$::env(HOLD_SPEF_FIRST)} {
    read_spef $parasitics
    read_sdc $::env(HOLD_SDC)
  } else {
    read_sdc $::env(HOLD_SDC)
    read_spef $parasitics
  }
}
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format end

proc last_match {pattern text} {
  set matches [regexp -all -inline $pattern $text]
  return [expr {[llength $matches] ? [lindex $matches end] : ""}]
}

proc picoseconds {value} {
  return [format %.2f [expr {$value * 1e12}]]
}

# worst hold path of one endpoint
# The slack is taken as arrival less required time, because the JSON slack field can carry a
# stray digit.
proc hold_path {target through} {
  set command [list report_checks -path_delay min -to $target -format json -digits 6]
  if {$through ne ""} {
    lappend command -through $through
  }
  with_output_to_variable text $command
  if {[string first {"checks"} $text] < 0} {
    error "hold classes: no report for [get_full_name $target]"
  }
  set best ""
  foreach check [lrange [split [string map [list {"type": "check"} \x01] $text] \x01] 1 end] {
    set source_clock [string first {"source_clock_path"} $check]
    set source [string first {"source_path"} $check]
    set target_clock [string first {"target_clock_path"} $check]
    set data [string first {"data_arrival_time"} $check]
    if {$source < 0 || $target_clock < 0 || $data < 0} {
      error "hold classes: report of [get_full_name $target] not understood"
    }
    regexp {"startpoint": "([^"]*)"} $check -> start
    regexp {"data_arrival_time": ([-0-9.e+]+)} $check -> arrival
    regexp {"required_time": ([-0-9.e+]+)} $check -> required
    set slack [expr {$arrival - $required}]
    set launch_part [expr {$source_clock >= 0 ? [string range $check $source_clock $source] : ""}]
    set launch [last_match {"arrival": ([-0-9.e+]+)} $launch_part]
    if {$launch eq ""} {
      regexp {"arrival": ([-0-9.e+]+)} [string range $check $source end] -> launch
    }
    set launch_gate [last_match {"instance": "([^"]*)",\s*"cell": "ICG} $launch_part]
    set capture_part [string range $check $target_clock $data]
    set capture [last_match {"arrival": ([-0-9.e+]+)} $capture_part]
    set capture_gate [last_match {"instance": "([^"]*)",\s*"cell": "ICG} $capture_part]
    if {$capture eq ""} {
      error "hold classes: no capture clock for [get_full_name $target]"
    }
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack $start [expr {$launch_gate eq "" ? "-" : $launch_gate}] \
        [expr {$capture_gate eq "" ? "-" : $capture_gate}] $launch $capture]
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best slack start launch_gate capture_gate launch capture
  return [list [picoseconds $slack] $start $launch_gate $capture_gate [picoseconds $launch] [picoseconds $capture]]
}

# endpoints of every buffer walked
# Each endpoint is timed through its buffer while the buffer is in the database, and on its own
# otherwise (the routed layout, or a stage timed before its repair).
set through_buffer $::env(HOLD_THROUGH)
set out [open $::env(HOLD_OUT) w]
set done {}
foreach walk_file $::env(HOLD_WALK) {
  set walk [open $walk_file]
  while {[gets $walk line] >= 0} {
    lassign [split $line \t] buffer master clock logic cut endpoint kind
    if {$clock || $endpoint eq "-"} {
      continue
    }
    set through ""
    if {$through_buffer} {
      set through [get_pins -quiet $buffer/Y]
      set key "$buffer $endpoint"
    } else {
      set key $endpoint
    }
    if {[dict exists $done $key]} {
      continue
    }
    dict set done $key 1
    set target [expr {$kind eq "port" ? [get_ports -quiet $endpoint] : [get_pins -quiet $endpoint]}]
    if {$target eq ""} {
      error "hold classes: endpoint $endpoint not in $::env(HOLD_DEF)"
    }
    set path [hold_path $target $through]
    set name [expr {$through_buffer ? $buffer : "-"}]
    if {![llength $path]} {
      puts $out [join [list $name [string map {\\ {}} $endpoint] none - - - - -] \t]
    } else {
      puts $out [join [concat [list $name [string map {\\ {}} $endpoint]] $path] \t]
    }
  }
  close $walk
}
close $out
puts "hold classes: [dict size $done] paths timed"
