# Xtr detailed routing

# Resume from the last saved pass of a route with the same key, or start on the global routes. The
# router continues on routed nets, so a route that a stopped machine cut off goes on from its
# saved database instead of from the start.
set build $::env(XTR_BUILD)
set key [lindex [read [open $build/route.key]] 0]
set progress_file $build/route_progress.txt
set done 0
if {[file exists $progress_file]} {
  lassign [read [open $progress_file]] saved_key saved_done
  if {$saved_key eq $key && [file exists $build/route_partial.odb]} {
    set done $saved_done
  }
}
if {$done} {
  read_db $build/route_partial.odb
  utl::info FLW 36 "resuming after $done passes from route_partial.odb"
} else {
  read_db $build/global_route.odb
}
source flow/common.tcl
set_thread_count 12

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

# Route on the global router's guides, at most ROUTE_PASSES passes in all. One session routes two
# passes while many violations are left and up to eight later, then saves the database and exits;
# make starts the next session. The router counts its passes from 0 and runs the one that
# -droute_end_iter names too.
set passes $::env(ROUTE_PASSES)
set violations -1
if {$done && [file exists $build/route_drc.rpt]} {
  set violations [route_violations $build/route_drc.rpt]
}
if {$done < $passes && $violations != 0} {
  set step [expr {($violations < 0 || $violations > 5000) ? 2 : 8}]
  set step [expr {min($step, $passes - $done)}]
  detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 10 -droute_end_iter [expr {$step - 1}] -verbose 1
  incr done $step
  set violations [route_violations $build/route_drc.rpt]
  write_db $build/route_partial.odb
  set file [open $progress_file w]
  puts $file "$key $done"
  close $file
  utl::info FLW 35 "$violations routing violations after $done of at most $passes passes"
  if {$done < $passes && $violations != 0} {
    exit
  }
}

# Repeat antenna repair where rerouted nets break the rules. Each round routes again, so it waits
# for a route without violations.
if {$violations == 0} {
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 7
    incr rounds
  }
  set violations [route_violations $build/route_drc.rpt]
} else {
  utl::warn FLW 32 "routing violations left after $done passes ($violations; -1 is unknown); antenna repair skipped"
}
utl::info FLW 33 "$violations routing violations in route_drc.rpt"
check_antennas -report_file $build/antenna.rpt
write_db $build/route.odb
