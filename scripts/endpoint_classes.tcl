# Setup endpoints of a routed layout under a slack limit (0 ps unless CLASS_SLACK_MAX is set),
# sorted by unit and path class.
# The class is the unit of the start point, the unit of the end point and the kind of end point.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CLASS_MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_def $::env(CLASS_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
read_spef $::env(CLASS_SPEF)

proc unit_of {name} {
  if {[regexp {^\\?(u_[a-z_]*[a-z])([0-9]*)} $name -> unit index]} {
    return [expr {$index eq "" ? $unit : "$unit*"}]
  }
  if {[regexp {^(clk_core|clk_fab|clk_ring)} $name -> unit]} {
    return clock
  }
  return top
}

set limit [expr {[info exists ::env(CLASS_SLACK_MAX)] ? $::env(CLASS_SLACK_MAX) : 0.0}]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
puts "endpoints: [llength $ends] with setup slack under $limit ps"

set classes [dict create]
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  set kind reg
  if {[llength [get_ports -quiet $finish]]} {
    set kind port
  } elseif {[regexp {/(ENA|SE)$} $finish]} {
    set kind gate
  } elseif {[regexp {u_macro/} $finish]} {
    set kind sram
  }
  set key "[unit_of $start] -> [unit_of $finish] ($kind)"
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 $slack $start $finish]
  }
  lassign [dict get $classes $key] count worst first_start first_finish
  dict set classes $key [list [expr {$count + 1}] $worst $first_start $first_finish]
}

puts [format "%-64s %6s %9s  %s" class count worst "worst path"]
foreach key [lsort -command {apply {{a b} {upvar classes classes; expr {[lindex [dict get $classes $a] 1] < [lindex [dict get $classes $b] 1] ? -1 : 1}}}} [dict keys $classes]] {
  lassign [dict get $classes $key] count worst start finish
  puts [format "%-64s %6d %9.1f  %s -> %s" $key $count $worst $start $finish]
}
