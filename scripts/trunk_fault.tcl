foreach lef $::env(TRUNK_LEFS) { read_lef $lef }
read_def $::env(TRUNK_DEF)
set block [ord::get_db_block]

# clock pin moves
# Each move names a gate and the net its clock pin goes to, or a pin whose net that is. The
# wires stay as routed, since the trunk report reads the connections alone.
foreach {gate target} [regexp -all -inline {\S+} $::env(TRUNK_FAULT_MOVES)] {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    error "trunk fault: no gate $gate"
  }
  if {[string match */* $target]} {
    set pin [$block findITerm $target]
    set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
  } else {
    set net [$block findNet $target]
  }
  if {$net eq "NULL"} {
    error "trunk fault: no net at $target"
  }
  set clock_pin [$inst findITerm CLK]
  puts "trunk fault: $gate clock pin moved from [[$clock_pin getNet] getName] to [$net getName]"
  $clock_pin disconnect
  $clock_pin connect $net
}

write_def $::env(TRUNK_FAULT_DEF)
