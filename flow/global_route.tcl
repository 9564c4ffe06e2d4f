# Xtr global routing

set corners {slow fast}
read_db $::env(XTR_BUILD)/cts.odb
source flow/common.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/xtr.sdc
set_propagated_clock [all_clocks]

# The routing layers and the layer reservations are set in common.tcl. Clock nets above the leaves
# route on M4 to M7: held to M6 and M7, they kept the router repairing overflow for over ten
# minutes on a test copy, where M4 to M7 routed without overflow in four.

# Repair hold, again while a call stops short with RSZ-0064
proc repair_hold {} {
  for {set call 0} {$call < 3} {incr call} {
    repair_timing -hold -hold_margin 10 -max_utilization 80
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= 0} {
      break
    }
  }
}

# Route, and keep the database of a congested result for inspection
if {[catch {global_route -congestion_iterations 30 -verbose -congestion_report_file $build/congestion.rpt} message]} {
  write_db $build/global_route_failed.odb
  utl::error FLW 30 "global routing failed: $message"
}

# Repair slew, setup and hold with the global routes' parasitics, legalizing after each repair.
# The incremental routes keep some overflow, which the router's own extra iterations would remove,
# so every net is routed again afterwards.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 50 -skip_last_gasp -max_utilization 80
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
global_connect
check_placement -verbose

# Hold is repaired only after the full route below. The full route moves the clock wires enough that
# a hold repair ahead of it does not hold (see below), and on the clock-tree database of commit
# dc69716 the hold repair ahead of it took 72 of the stage's 121 min for 6 buffers, stopping at
# -21.2 ps with RSZ-0064 on links that the repair after the full route then met.

# Route every net again from the repaired placement
if {[catch {global_route -congestion_iterations 30 -verbose -congestion_report_file $build/congestion.rpt} message]} {
  write_db $build/global_route_failed.odb
  utl::error FLW 31 "global routing after repair failed: $message"
}

# Repair slew, setup and hold once more on these routes. The full route moves enough wire that the
# first repair's result does not hold: on the placement of commit 111e99d it left setup at -60.4 ps
# and hold at -44.5 ps where the repair had reached +0.4 and +10. Slew is repaired again too: on the
# route of commit 390ed9f, 25 nets were over the slew limit after detailed routing (up to 524.7 ps),
# each a weak driver (INVx1, OR3x1, a scan flop's QN) or a hold buffer with pins 62 to 98 um apart,
# whose final global route ran far beyond that (its guide boxes add up to 148 to 411 um) and whose
# detailed route was 115 to 287 um long. Only setup and hold had been repaired on these routes.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 50 -skip_last_gasp -max_utilization 80
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
global_connect
check_placement -verbose

# Repair antennas, which the kit's rules rarely call for
if {[check_antennas -report_file $build/antenna_global.rpt]} {
  repair_antennas -iterations 5
  check_antennas -report_file $build/antenna_global.rpt
}

# Report
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -corner $corner -path_delay min_max -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
write_db $build/global_route.odb
