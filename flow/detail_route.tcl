# Xtr detailed routing

read_db $::env(XTR_BUILD)/global_route.odb
source flow/common.tcl
set_thread_count 12

# Route on the global router's guides
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 10 -droute_end_iter 40 -verbose 1

# Repeat antenna repair where rerouted nets break the rules
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 40
  incr rounds
}
check_antennas -report_file $build/antenna.rpt
write_db $build/route.odb
