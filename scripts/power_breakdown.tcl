proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "power_breakdown: $name is not set"
    exit 1
  }
  return $default
}

proc must_read {path} {
  if {![file readable $path]} {
    puts "power_breakdown: cannot read $path"
    exit 1
  }
  return $path
}

proc fail {message} {
  puts "power_breakdown: $message"
  exit 1
}

# views
suppress_message STA 1212
foreach lef [setting POWER_LEFS] {
  read_lef [must_read $lef]
}
foreach lib [setting POWER_LIBS] {
  read_liberty [must_read $lib]
}

# design and parasitics
set layout [setting POWER_DEF none]
set parasitics [setting POWER_SPEF none]
if {$layout ne "none"} {
  read_def [must_read $layout]
} else {
  read_verilog [must_read [setting POWER_NETLIST]]
  link_design [setting POWER_TOP pacc_slice]
}
if {$parasitics ne "none"} {
  set ::clock_tree_built 1
  source [must_read [setting POWER_SDC]]
  read_spef [must_read $parasitics]
  set wires "extracted"
} elseif {$layout ne "none"} {
  source [must_read [setting POWER_SDC]]
  source [must_read [setting POWER_RC]]
  estimate_parasitics -placement
  set wires "estimated from placement"
} else {
  source [must_read [setting POWER_SDC]]
  set wires "none"
}

set out [setting POWER_OUT]
file mkdir $out
set scene [sta::cmd_scene]

# workload activity, held to the power check's 95% rule
set dump [must_read [setting POWER_LOAD_VCD]]
sta::redirect_string_begin
read_vcd -scope [setting POWER_SCOPE] $dump
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {vcd\s+(\d+)} $annotation -> annotated]
    || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  puts $annotation
  fail "no activity annotation read for $dump"
}
set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
if {$share < 95.0} {
  fail [format "%s covers %.1f%% of the pins" $dump $share]
}
puts "wires: $wires"
puts [format "activity: %s, %.1f%% of the pins annotated" $dump $share]

# group of each instance, as the power report sorts them
set filler {^(FILLER|TAPCELL|DECAP)}
set instances {}
set flop_clock_pins {}
foreach inst [sta::network_leaf_instances] {
  set cell [sta::Instance_liberty_cell $inst]
  set name [get_full_name $inst]
  if {$cell eq "NULL" || $cell eq ""} {
    set group none
  } elseif {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    set group macro
  } else {
    set outputs 0
    set clock_outputs 0
    set clock_inputs {}
    set iterator [sta::Instance_pin_iterator $inst]
    while {[sta::InstancePinIterator_has_next $iterator]} {
      set pin [sta::InstancePinIterator_next $iterator]
      set direction [get_property $pin direction]
      if {$direction eq "output" || $direction eq "bidirect"} {
        incr outputs
        if {[sta::is_clock $pin]} {
          incr clock_outputs
        }
      } elseif {$direction eq "input" && [get_property $pin is_clock]} {
        lappend clock_inputs $pin
      }
    }
    sta::InstancePinIterator_finish $iterator
    if {$outputs == $clock_outputs} {
      set group clock
    } elseif {[get_property $inst is_sequential]} {
      set group sequential
      if {[llength $clock_inputs] != 1} {
        fail "$name has [llength $clock_inputs] clock pins"
      }
      lappend flop_clock_pins [lindex $clock_inputs 0]
    } else {
      set group combinational
    }
  }
  set ref [get_property $inst ref_name]
  set ::instance_group($name) $group
  set ::instance_cell($name) $ref
  lappend instances [list $inst $name $ref [regexp $filler $ref]]
}

# Writes every instance but fill and tap cells, and checks that the sums of the groups equal
# the design's groups.
proc write_instances {path label} {
  global instances scene
  set groups [sta::design_power $scene]
  if {[llength $groups] != 24} {
    fail "unexpected power groups: $groups"
  }
  set names {total sequential combinational clock macro pad}
  foreach name $names index {0 4 8 12 16 20} {
    set design($name) [lrange $groups $index [expr {$index + 3}]]
    set sum($name) {0.0 0.0 0.0 0.0}
  }
  set sum(none) {0.0 0.0 0.0 0.0}
  set filler_power 0.0

  set channel [open $path w]
  puts $channel [join {instance cell internal_w switching_w leakage_w total_w group} "\t"]
  foreach entry $instances {
    lassign $entry inst name ref is_filler
    set power [sta::instance_power $inst $scene]
    set ::power_$label\($name) [lindex $power 3]
    set group $::instance_group($name)
    set parts {}
    foreach value $power previous $sum($group) {
      lappend parts [expr {$previous + $value}]
    }
    set sum($group) $parts
    if {$is_filler} {
      set filler_power [expr {$filler_power + [lindex $power 3]}]
      continue
    }
    puts $channel [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e\t%s" $name $ref {*}$power $group]
  }
  close $channel

  if {[lindex $sum(none) 3] != 0.0} {
    fail "cells without Liberty take power: $sum(none)"
  }
  foreach name [lrange $names 1 end] {
    foreach mine $sum($name) theirs $design($name) {
      if {abs($mine - $theirs) > 1e-9 + 1e-6 * abs($theirs)} {
        fail "$label: instances of group $name add up to $sum($name), the design to $design($name)"
      }
    }
  }

  set total [lindex $design(total) 3]
  set macro [lindex $design(macro) 3]
  set pad [lindex $design(pad) 3]
  set cells [expr {$total - $macro - $pad}]
  set leakage [expr {[lindex $design(total) 2] - [lindex $design(macro) 2] - [lindex $design(pad) 2]}]
  puts [format "%-10s %9.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $label \
    [expr {1e3 * [lindex $design(sequential) 3]}] [expr {1e3 * [lindex $design(clock) 3]}] \
    [expr {1e3 * [lindex $design(combinational) 3]}] [expr {1e3 * $leakage}] [expr {1e3 * $cells}] \
    [expr {1e3 * $macro}] [expr {1e3 * $total}]]
  if {$filler_power != 0.0} {
    puts [format "%s: fill and tap cells take %.3e W, left out of the instance table" $label $filler_power]
  }

  set channel [open [file rootname $path]_groups.tsv w]
  puts $channel [join {group internal_w switching_w leakage_w total_w} "\t"]
  foreach name $names {
    puts $channel [format "%s\t%.6e\t%.6e\t%.6e\t%.6e" $name {*}$design($name)]
  }
  puts $channel [format "cells\t\t\t%.6e\t%.6e" $leakage $cells]
  close $channel
}

puts [format "%-10s %9s %8s %8s %8s %8s %8s %8s" pass registers clock logic leakage cells macros total]
puts [format "%-10s %9s %8s %8s %8s %8s %8s %8s" "" mW mW mW mW mW mW mW]
write_instances $out/instances.tsv workload

# clock network fanout
set channel [open $out/clock_sinks.tsv w]
puts $channel [join {driver driver_cell net sink sink_pin sink_cell sink_kind pin_cap_ff} "\t"]
foreach entry $instances {
  lassign $entry inst name ref
  if {$::instance_group($name) ne "clock"} {
    continue
  }
  set iterator [sta::Instance_pin_iterator $inst]
  while {[sta::InstancePinIterator_has_next $iterator]} {
    set pin [sta::InstancePinIterator_next $iterator]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [sta::Pin_net $pin]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set loads [sta::Net_connected_pin_iterator $net]
    while {[sta::NetConnectedPinIterator_has_next $loads]} {
      set load [sta::NetConnectedPinIterator_next $loads]
      if {$load eq $pin || ![sta::Pin_is_load $load]} {
        continue
      }
      if {[sta::Pin_is_top_level_port $load]} {
        puts $channel [join [list $name $ref [get_full_name $net] [get_full_name $load] {} {} port 0] "\t"]
        continue
      }
      set sink [get_full_name [sta::Pin_instance $load]]
      set port [sta::Pin_liberty_port $load]
      set capacitance [expr {$port eq "NULL" || $port eq "" ? 0.0 : [get_property $port capacitance]}]
      switch -- $::instance_group($sink) {
        clock { set kind clock }
        macro { set kind macro }
        sequential { set kind [expr {[get_property $load is_clock] ? "flop" : "other"}] }
        default { set kind other }
      }
      puts $channel [join [list $name $ref [get_full_name $net] $sink [get_property $load lib_pin_name] \
        $::instance_cell($sink) $kind [format %.4f $capacitance]] "\t"]
    }
    sta::NetConnectedPinIterator_finish $loads
  }
  sta::InstancePinIterator_finish $iterator
}
close $channel

# pin directions of every cell in use
set channel [open $out/cell_pins.tsv w]
puts $channel [join {cell pin direction} "\t"]
foreach entry $instances {
  lassign $entry inst name ref
  if {[info exists listed($ref)]} {
    continue
  }
  set listed($ref) 1
  set iterator [sta::Instance_pin_iterator $inst]
  while {[sta::InstancePinIterator_has_next $iterator]} {
    set pin [sta::InstancePinIterator_next $iterator]
    puts $channel [join [list $ref [get_property $pin lib_pin_name] [get_property $pin direction]] "\t"]
  }
  sta::InstancePinIterator_finish $iterator
}
close $channel

# second pass with every flop's clock pin still
# A gated clock rests low, so the duty goes to zero with the activity.
set_power_activity -pins $flop_clock_pins -activity 0 -duty 0

# The tool keeps a clock's own rate on some clock pins whatever is set on them, so the pins
# that did not take the still activity are counted by the origin of their activity.
set kept {}
foreach pin $flop_clock_pins {
  set origin [lindex [get_property $pin activity] 2]
  if {$origin ne "user"} {
    dict incr kept $origin
  }
}
if {[dict size $kept] > 0} {
  puts "clock pins left at their own activity: $kept"
}
write_instances $out/instances_clock_off.tsv clock_off

# Only the flops whose clock pin was stilled may change, and none of them may gain.
set changed_flops 0
set gained 0
set other {}
set saved 0.0
foreach entry $instances {
  set name [lindex $entry 1]
  set delta [expr {$::power_workload($name) - $::power_clock_off($name)}]
  if {$delta == 0.0} {
    continue
  }
  if {$::instance_group($name) ne "sequential"} {
    lappend other $name
  } elseif {$delta < 0.0} {
    incr gained
  } else {
    incr changed_flops
  }
  set saved [expr {$saved + $delta}]
}
puts [format "clock pins: %d flops, %d changed, %.3f mW" [llength $flop_clock_pins] $changed_flops [expr {1e3 * $saved}]]
if {[llength $other] > 0} {
  fail "[llength $other] instances other than flops changed with the clock pins, first [lindex $other 0]"
}
if {$gained > 0} {
  fail "$gained flops take more power with a still clock pin"
}
puts "POWER BREAKDOWN DONE"
