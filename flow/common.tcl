# Kit and settings shared by the stages

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(XTR_BUILD)
set_thread_count 8

# Technology, cells and macros, unless a stage database brought them
if {![ord::db_has_tech]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram7_256x32.lef
}

# Silence the kit's known output-pin timing groups
suppress_message STA 1212

# Read the cells before the macros, so that times are in ps and loads in fF. A stage that times
# the fast corner too sets corners to {slow fast} before it sources this file; the others time the
# slow corner alone.
if {[info exists corners]} {
  define_corners {*}$corners
} else {
  set corners {}
}
foreach corner [expr {[llength $corners] ? $corners : {slow}}] {
  set letters [dict get {slow SS fast FF} $corner]
  set target [expr {[llength $corners] ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$target [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${letters}_nldm_2*.lib*]] 0]
    }
  }
  read_liberty {*}$target $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty {*}$target $platform/lib/NLDM/fakeram7_256x32.lib
}

# Cells kept out of mapping and repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Wire parasitics
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Routing layers. The global router keeps more of each lower layer free: M2 carries the cells' pin
# access, and at 0.25 on every layer the first detailed pass left 60% of its violations on M2, where
# the global routes used 47% of the layer and M7 only 7%.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer reserve} {M2 0.55 M3 0.45 M4 0.3 M5 0.2 M6 0.2 M7 0.2} {
  set_global_routing_layer_adjustment $layer $reserve
}
