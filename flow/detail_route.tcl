# Xtr detailed routing

read_db $::env(XTR_BUILD)/global_route.odb
source flow/common.tcl
set_thread_count 12

# Route on the global router's guides, in at most ROUTE_PASSES passes. The router counts its
# passes from 0 and runs the one that -droute_end_iter names too.
set passes $::env(ROUTE_PASSES)
set last_pass [expr {$passes - 1}]
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 10 -droute_end_iter $last_pass -verbose 1

# Count the violations that the router left, from its own report; -1 where it wrote none
proc route_violations {report} {
  if {![file exists $report]} {
    utl::warn FLW 34 "the router wrote no $report"
    return -1
  }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "*violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}
set violations [route_violations $build/route_drc.rpt]

# Repeat antenna repair where rerouted nets break the rules. Each round routes again, so it waits
# for a route without violations.
if {$violations == 0} {
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $last_pass
    incr rounds
  }
  set violations [route_violations $build/route_drc.rpt]
} else {
  utl::warn FLW 32 "routing violations left after at most $passes passes ($violations; -1 is unknown); antenna repair skipped"
}
utl::info FLW 33 "$violations routing violations in route_drc.rpt"
check_antennas -report_file $build/antenna.rpt
write_db $build/route.odb
