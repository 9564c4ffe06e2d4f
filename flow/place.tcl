# Xtr placement

set stage $::env(XTR_PLACE_STAGE)
if {$stage in {global check}} {
  read_db $::env(XTR_BUILD)/scan.odb
} else {
  read_db $::env(XTR_BUILD)/chains.odb
}
source flow/common.tcl
set block [ord::get_db_block]

# Read the constraints and stop on a name that matches nothing
set sdc flow/sdc/xtr.sdc
if {[info exists ::env(XTR_SDC)]} {
  set sdc $::env(XTR_SDC)
}
utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|matched no|no match).*$} $sdc_log]
if {[llength $unmatched]} {
  utl::error FLW 1 "constraints name objects that do not exist:\n[join $unmatched \n]"
}

# Stop on unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
if {[string trim $setup_log] ne ""} {
  utl::error FLW 2 "check_setup found problems"
}

# Stop on a macro that is unplaced, rotated, outside the core or overlapping another
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    utl::error FLW 3 "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    utl::error FLW 4 "macro $name is rotated ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 5 "macro $name lies outside the core"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      utl::error FLW 6 "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
utl::info FLW 7 "[llength $macros] macros fixed, unrotated, inside the core and apart"

# Stop on a supply pin that is not on its net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      utl::warn FLW 8 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
if {$unconnected} {
  utl::error FLW 9 "$unconnected supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS
if {$stage eq "check"} {
  exit
}

if {$stage eq "global"} {
  # Buffer every port
  buffer_ports
  global_connect

  # Place timing and routability driven, then legalize. The timing-driven buffering stays virtual,
  # and the repair stage buffers once on the legal placement. Routability spreads the crossbar's
  # wiring in the spine, which held a third of the first route's violations at half the density.
  global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density 0.68 -pad_left 1 -pad_right 1
  detailed_placement
  check_placement -verbose
  set output $build/global_place.odb
} else {
  # Buffer, repair setup and legalize
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 10
  # Repair the worst path only, in at most 100 passes and without the last-gasp phase, to bound
  # the run time.
  repair_timing -setup -repair_tns 0 -max_passes 100 -skip_last_gasp -max_utilization 70
  global_connect
  detailed_placement
  check_placement -verbose
  set output $build/place.odb
}

# Report
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

# Report the SLVT share of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
utl::info FLW 10 [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

# Report the worst path of each crossbar stage, from edge E0 to edge E6
proc stage_report {name from to} {
  puts "stage $name"
  report_checks -path_delay max -from [get_cells -regexp $from] -to [get_cells -regexp $to] -format end -digits 1
}
set requester {(g_chan.*\.u_chan\.u_xbar_port|u_host\..*\.u_port)\.xbar_req_.*}
set responder {(g_chan.*\.u_chan\.u_xbar_port|u_host\..*\.u_port)\.resp_.*}
stage_report "E0 to E1" $requester {u_xbar\.g_queue.*}
stage_report "E1 to E2" {u_xbar\.g_queue.*} {u_xbar\.(command_|u_return\.e2_).*}
stage_report "E2 to E3" {u_xbar\.(command_|u_return\.e2_).*} {u_xbar\.(g_bank.*\.u_ram|u_return\.e3_.*)}
stage_report "E3 to E4" {u_xbar\.(g_bank.*\.u_ram|u_return\.e3_.*)} {u_xbar\.u_return\.e4_.*}
stage_report "E4 to E5" {u_xbar\.u_return\.e4_.*} {u_xbar\.u_return\.rsp_.*}
stage_report "E5 to E6" {u_xbar\.u_return\.rsp_.*} $responder
write_db $output
