# Xtr detailed routing

# The route runs the project's own schedule of router passes, one step_dr call a pass, so that a
# route that is saved part way goes on where it stopped. A new router session knows no violation
# markers, and passes that repair only at markers then do nothing (seen on a small block); so a
# session that resumes a saved route first runs one incremental pass, which routes what is
# unrouted and finds the markers without ripping up the rest, and then the schedule goes on.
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

# Passes: {size offset maze_iterations drc_cost marker_cost fixed_shape_cost marker_decay
# ripup_mode follow_guide}, with ripup modes 0 at markers, 1 everything, 2 near markers and
# 3 incremental. Three passes route every net along its guides; then the passes repair at the
# markers with worker windows stepped across the die, the costs of shapes and markers doubling
# every seven passes, and the last ones rip up around the markers too.
set schedule {{7 0 3 8 0 8 0.95 1 true} {7 -2 3 8 8 8 0.95 1 true} {7 -5 3 8 8 8 0.95 1 true}}
foreach scale {1 2 4 8 16} {
  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    lappend schedule [list 7 $offset 8 [expr {8 * $scale}] [expr {32 * $scale}] 0 0.95 0 false]
  }
}
foreach offset {0 -2 -4 -6} {
  lappend schedule [list 7 $offset 8 128 512 0 0.9 2 false]
}
set reentry {7 0 3 8 8 8 0.95 3 true}

# Passes at most (ROUTE_PASSES), and passes a session before it saves (ROUTE_SESSION_PASSES, 0 for
# no limit): a saved route costs a new session's pin access and its incremental pass.
set passes [expr {min($::env(ROUTE_PASSES), [llength $schedule])}]
set session_passes [expr {[info exists ::env(ROUTE_SESSION_PASSES)] ? $::env(ROUTE_SESSION_PASSES) : 0}]

proc elapsed_minutes {start} {
  return [format %.1f [expr {([clock milliseconds] - $start) / 60000.0}]]
}

# Route until no violation is left, the passes run out or the session's share is done
set violations -1
if {$done < $passes} {
  set start [clock milliseconds]
  detailed_route -single_step_dr -output_drc $build/route_drc.rpt -verbose 1
  utl::info FLW 45 "pin access and track assignment in [elapsed_minutes $start] min"
  if {$done} {
    set start [clock milliseconds]
    drt::step_dr {*}$reentry
    set violations [drt::detailed_route_num_drvs]
    utl::info FLW 46 "incremental pass: $violations violations in [elapsed_minutes $start] min"
  }
  set count 0
  while {$done < $passes && $violations != 0 && ($session_passes == 0 || $count < $session_passes)} {
    set start [clock milliseconds]
    drt::step_dr {*}[lindex $schedule $done]
    set violations [drt::detailed_route_num_drvs]
    utl::info FLW 47 "pass $done: $violations violations in [elapsed_minutes $start] min"
    incr done
    incr count
  }
  drt::step_end
  if {$done < $passes && $violations != 0} {
    write_db $build/route_partial.odb
    set file [open $progress_file w]
    puts $file "$key $done"
    close $file
    utl::info FLW 35 "$violations routing violations after $done of at most $passes passes; saved"
    exit
  }
} else {
  # A saved route whose passes ran out: count what it left
  detailed_route -single_step_dr -output_drc $build/route_drc.rpt -verbose 1
  drt::step_dr {*}$reentry
  set violations [drt::detailed_route_num_drvs]
  drt::step_end
}

# Repeat antenna repair where rerouted nets break the rules. Each round routes the changed nets
# incrementally and repairs at the markers, so it waits for a route without violations.
if {$violations == 0} {
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    set start [clock milliseconds]
    repair_antennas
    detailed_route -single_step_dr -output_drc $build/route_drc.rpt -verbose 1
    drt::step_dr {*}$reentry
    set violations [drt::detailed_route_num_drvs]
    foreach step [lrange $schedule 3 10] {
      if {$violations == 0} {
        break
      }
      drt::step_dr {*}$step
      set violations [drt::detailed_route_num_drvs]
    }
    drt::step_end
    incr rounds
    utl::info FLW 48 "antenna round $rounds: $violations routing violations, [elapsed_minutes $start] min"
  }
} else {
  utl::warn FLW 32 "routing violations left after $done passes ($violations); antenna repair skipped"
}
utl::info FLW 33 "$violations routing violations after $done passes"
check_antennas -report_file $build/antenna.rpt
write_db $build/route.odb
