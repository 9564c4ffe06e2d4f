# Xtr timing ECO on the routed database

set corners {slow fast}
read_db $::env(XTR_BUILD)/route.odb
source flow/common.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc flow/sdc/xtr.sdc
set_propagated_clock [all_clocks]

# Time each corner from the wires of a database, extracted in a session of its own
proc extract {odb name} {
  global build
  set ::env(XTR_EXTRACT_ODB) $odb
  set ::env(XTR_EXTRACT_SPEF) $build/$name.spef
  exec openroad -exit -no_init flow/extract.tcl > $build/$name.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$name.spef
  }
}
extract $build/route.odb eco_before
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 40 [format "before the ECO: setup %.1f ps, hold %.1f ps" $setup $hold]
report_check_types -max_slew -max_capacitance -violators

# Note each net's pins and their places, to find the nets that the repair touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Without repair, the routed database is passed on as it is.
if {$setup >= 0 && $hold >= 0 && [sta::max_slew_violation_count] == 0} {
  utl::info FLW 41 "nothing to repair"
  file copy -force $build/route.odb $build/eco.odb
  exit
}

# The ECO routes its changed nets on a clean route only: on a route with violations left, the router
# would take up every violation again, which is the routing stage's work.
set violations unknown
if {[file exists $build/route_drc.rpt]} {
  set violations 0
  set file [open $build/route_drc.rpt]
  while {[gets $file line] >= 0} {
    if {[string match "*violation type:*" $line]} {
      incr violations
    }
  }
  close $file
}
if {$violations ne "0"} {
  utl::warn FLW 44 "$violations routing violations left by the routing stage; no ECO until the route is clean"
  file copy -force $build/route.odb $build/eco.odb
  exit
}
set before [net_pins $block]

# Repair on the routed wires. Cells in place stay locked, so that only new and resized cells move.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_passes 20 -skip_last_gasp -max_utilization 85
repair_timing -hold -hold_margin 5 -max_utilization 85
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Take the wires off every net whose pins changed or moved, and route those nets again
set after [net_pins $block]
set changed 0
dict for {name entries} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $entries} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
utl::info FLW 42 "$changed nets to route again"
global_route -end_incremental -allow_congestion
set_thread_count 12

# Route the changed nets. The router can stop with DRT-1231 on a pin without an access point, on a
# net that the ECO did not touch: that net loses its wires too, and the route runs again.
proc route_changed {block report} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 40 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins] || $attempt == 4} {
      utl::error FLW 56 "ECO routing stopped: $message"
    }
    foreach {- name} $pins {
      set split [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
      set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::warn FLW 57 "$name has no access point; net [$net getName] is routed again"
    }
  }
}
route_changed $block $build/eco_drc.rpt
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  route_changed $block $build/eco_drc.rpt
  incr rounds
}

write_db $build/eco.odb
extract $build/eco.odb eco_after
utl::info FLW 43 [format "after the ECO: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
