# Synthesis timing
#
# Times the synthesized netlist at the slow corner before placement, to compare RTL changes.
# Every cell stands at one point, so wires add nothing, and gain buffering splits the large fanouts
# into trees. Placed slack has come out about 0.3 ns worse than this on the crossbar.

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_verilog $::env(XTR_NETLIST)
link_design xtr
set_thread_count 4
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
read_sdc flow/sdc/xtr.sdc

# Stand every cell at the centre of a nominal core
initialize_floorplan -die_area {0 0 300 300} -core_area {5 5 295 295} -site asap7sc7p5t
source $platform/setRC.tcl
foreach inst [[ord::get_db_block] getInsts] {
  $inst setLocation 150000 150000
  $inst setPlacementStatus PLACED
}

# Buffer large fanouts as trees
set_max_fanout 12 [current_design]
repair_design -buffer_gain 4.0

# List the worst endpoints
report_tns
report_wns
set paths 300
if {[info exists ::env(XTR_PATHS)]} {
  set paths $::env(XTR_PATHS)
}
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -format end -unique_paths_to_endpoint
report_checks -path_delay max -fields {fanout} -digits 3
