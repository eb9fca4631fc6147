set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(THREADS)

# libraries
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and the scan, latch and falling-edge cells are left to layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# Each constant output gets its own tie cell, so that stitching can take a scan output over alone.
set_tie_cells -per_port

# design
read_rtl -top $top {*}$env(SYNTH_READ_OPTIONS) $env(SYNTH_FILES)

# Registers keep their names and stored polarity, so that the equivalence and sign-off checks
# pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# regional clock gates stay as written
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 -digits 1 > $out/paths.rpt
report_wns -digits 1 > $out/wns.rpt
report_estimate -path_count 10 > $out/estimate.rpt

write_netlist $out/$top.v
