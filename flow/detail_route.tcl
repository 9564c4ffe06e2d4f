# Xtr detailed routing

# The route runs the project's own schedule of router passes, one step_dr call a pass, in one
# session from the global routes. A session that resumed a saved route stopped with DRT-1231 (a
# scan input without an access point) four passes in, so a route is never resumed.
set build $::env(XTR_BUILD)
read_db $build/global_route.odb
source flow/common.tcl
set_thread_count 14

# Passes: {size offset maze_iterations drc_cost marker_cost fixed_shape_cost marker_decay
# ripup_mode follow_guide}, with ripup modes 0 at markers, 1 everything, 2 near markers and
# 3 incremental (antenna rounds). Two passes route every net along its guides. The passes after
# them repair at the markers with worker windows stepped across the die, the costs of shapes and
# markers doubling every seven passes, and the last ones rip up around the markers too.
# A third pass over every net took 19.7 min to go from 9,224 to 7,591 violations on the route of
# the flow of commit 5f3f58e, where the first pass at the markers after it took 10.3 min to reach
# 971, so the markers are repaired from the third pass on.
# Every pass takes windows of 14 gcells (7.98 um): the router keeps every worker of a quarter of
# the die in memory until that quarter is done, and each worker's share grows with its window and
# the margin around it. On the same clock-tree database a first pass held at most 32.0 GiB in its
# first quarter with 7-gcell windows and 17.6 GiB with 14-gcell windows, at the same speed; a pass
# at the markers that works on most of the die takes about as much as a first pass, and with
# 7-gcell windows such passes took 35.0 to 39.4 GiB here and more than the 47.2 GiB of a machine
# without swap in the ECO stage (runs/route_memory.rst). The second pass sets its windows' edges
# half a window from the first pass's, and the passes at the markers step their windows by two
# gcells.
set schedule {{14 0 3 8 0 8 0.95 1 true} {14 -7 3 8 8 8 0.95 1 true}}
foreach scale {1 2 4 8 16} {
  foreach offset {0 -2 -4 -6 -8 -10 -12} {
    lappend schedule [list 14 $offset 8 [expr {8 * $scale}] [expr {32 * $scale}] 0 0.95 0 false]
  }
}
foreach offset {0 -4 -8 -12} {
  lappend schedule [list 14 $offset 8 128 512 0 0.9 2 false]
}
set reentry {14 0 3 8 8 8 0.95 3 true}
set passes [expr {min($::env(ROUTE_PASSES), [llength $schedule])}]

proc elapsed_minutes {start} {
  return [format %.1f [expr {([clock milliseconds] - $start) / 60000.0}]]
}

# Route until no violation is left or the passes run out
set start [clock milliseconds]
detailed_route -single_step_dr -output_drc $build/route_drc.rpt -verbose 1
utl::info FLW 45 "pin access and track assignment in [elapsed_minutes $start] min"
set violations -1
set done 0
while {$done < $passes && $violations != 0} {
  set start [clock milliseconds]
  drt::step_dr {*}[lindex $schedule $done]
  set violations [drt::detailed_route_num_drvs]
  utl::info FLW 47 "pass $done: $violations violations in [elapsed_minutes $start] min"
  incr done
}
drt::step_end

# Repeat antenna repair where the routes break the rules. Each round routes the changed nets
# incrementally and repairs at the markers, in a new router session on the routed database; such a
# session can stop with DRT-1231, and then the rounds end with a warning and the diodes that the
# round inserted are left unrouted for sign-off to find.
if {$violations == 0} {
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    set start [clock milliseconds]
    repair_antennas
    if {[catch {
      detailed_route -single_step_dr -output_drc $build/route_drc.rpt -verbose 1
      drt::step_dr {*}$reentry
      set violations [drt::detailed_route_num_drvs]
      foreach step [lrange $schedule 2 9] {
        if {$violations == 0} {
          break
        }
        drt::step_dr {*}$step
        set violations [drt::detailed_route_num_drvs]
      }
      drt::step_end
    } message]} {
      utl::warn FLW 49 "antenna round [expr {$rounds + 1}] stopped: $message"
      set violations -1
      break
    }
    incr rounds
    utl::info FLW 48 "antenna round $rounds: $violations routing violations, [elapsed_minutes $start] min"
  }
} else {
  utl::warn FLW 32 "routing violations left after $done passes ($violations); antenna repair skipped"
}
utl::info FLW 33 "$violations routing violations after $done passes"
check_antennas -report_file $build/antenna.rpt
write_db $build/route.odb
