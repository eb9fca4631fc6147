set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

# timing views
# The SRAMs have a typical view only, which stands in at both corners and carries its own
# derate in the constraints.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss"}]
set corner_files(ss) {SS nldm_211120 nldm_220122 nldm_220123}
set corner_files(ff) {FF nldm_211120 nldm_220122 nldm_220123}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  lassign $corner_files($corner) tag logic_date buffer_date sequential_date
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_${logic_date}.lib.gz
    }
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_${buffer_date}.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_${sequential_date}.lib
  }
  foreach macro {fakeram7_256x32 fakeregfile_128x64} {
    lappend libraries $platform/lib/NLDM/$macro.lib
  }
  foreach library $libraries {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $library
    } else {
      read_liberty $library
    }
  }
}

# cells left to repair
# The scan flops and clock gates come in by script only, and the fractional drive strengths
# are barred as on the kit's own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# wire parasitics
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# Clock nets are estimated on M5, where the trunk and regional trees are routed, instead of the
# kit's average of the lower layers, which puts 51 ohm/um on them against 19.
set_wire_rc -clock -layer M5
