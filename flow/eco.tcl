# Xtr timing ECO on the routed database: repair and legalization
#
# One attempt of a round is three sessions, run by flow/eco.sh: this script repairs the routed
# database on its own extraction, legalizes the new and resized cells, takes the wires off the nets
# whose pins changed and writes eco_placed.odb; flow/eco_route.tcl routes those nets in a session
# without timing data, on the routing stage's allocator; flow/eco_report.tcl extracts the result and
# reports its timing. In one session, the router of the ECO of commit dc69716 held 47.5 GB on glibc's
# allocator with the timing data of two corners loaded, swapped up to 19 GB on this 48 GB machine, and
# took 37.4 min for its first, incremental pass over 71 changed nets, against about 35 min for the
# routing stage's first pass over every net.

set corners {slow fast}
# The round's input database and the routing markers left on it, named in the build folder by
# flow/eco.sh: the routed database and the routing stage's markers in the first round, the previous
# round's result and markers in a later one
set input [expr {[info exists ::env(XTR_ECO_INPUT)] ? $::env(XTR_ECO_INPUT) : "route.odb"}]
set markers [expr {[info exists ::env(XTR_ECO_MARKERS)] ? $::env(XTR_ECO_MARKERS) : "route_drc.rpt"}]
read_db $::env(XTR_BUILD)/$input
source flow/common.tcl
set block [ord::get_db_block]

# Nets that the repair creates or changes have no extracted wires, and the repair times them without
# wires (EST-0027). Estimating every net from the placement first, so that such nets keep their
# estimates while the extracted parasitics replace the others, stopped the setup repair at its first
# move with GRT-0703 (no segment of the global route connects to the pin position) in the
# incremental global route; that was not pursued further. Nets left over their slew limit are
# buffered below instead.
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

# A net named like an instance breaks its parasitics: SPEF readers take the net's nodes (name:index)
# for pins of that instance (STA-1652) and drop them. The clock-tree stage named each net after the
# buffer that drives it until it gave its nets a suffix of their own; any such net left gets a suffix
# here, and the database is extracted as renamed.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
}
utl::info FLW 59 "$renamed nets named like an instance renamed"
if {$renamed} {
  write_db $build/eco_renamed.odb
  extract $build/eco_renamed.odb eco_before
  file delete $build/eco_renamed.odb
} else {
  extract $build/$input eco_before
}

# Read the constraints after the parasitics: the port budgets take as reference the register nearest
# the mean clock arrival, and chosen from clock nets without wires it was 13.4 ps late at FF on the
# host_clk inputs, which hid the shift-mode hold miss on scan_in[28]. Read the parasitics again after
# the constraints' loads.
set ::clock_tree_built 1
read_sdc flow/sdc/xtr.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_before.spef
}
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

# The markers that the routing stage or the previous round left, and the signal nets that they name
set violations unknown
set marker_nets [dict create]
if {[file exists $build/$markers]} {
  set violations 0
  set file [open $build/$markers]
  while {[gets $file line] >= 0} {
    if {[string match "*violation type:*" $line]} {
      incr violations
    } elseif {[regexp {^\s*srcs:(.*)$} $line - sources]} {
      foreach source [split [string trim $sources]] {
        if {[string match net:* $source]} {
          set net [$block findNet [string range $source 4 end]]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set marker_nets [$net getName] 1
          }
        }
      }
    }
  }
  close $file
}

# Register clock pins over the sign-off clock slew limit, judged here at the slow corner, as the
# repair below judges them
proc clock_pins_over {limit} {
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      incr count
    }
  }
  return $count
}

# Without repair and markers, the routed database is passed on as it is.
if {$violations eq "0" && $setup >= 0 && $hold >= 0 && [sta::max_slew_violation_count] == 0
    && [clock_pins_over 60] == 0} {
  utl::info FLW 41 "nothing to repair"
  write_db $build/eco.odb
  exit
}

# On a clean route, try the final stage's threshold-voltage swap first: it keeps every wire, so when
# it meets setup, hold and slew with no clock pin over its limit, the database is passed on without
# routing. The router's session costs most of this stage's time whatever the number of changed nets
# (on the route of commit 06eb6f1, 50 min for its first two passes over 433 nets). Where the swap
# leaves a miss, the repair below starts from the swapped cells.
if {$violations eq "0"} {
  source flow/vt_swap.tcl
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  # The swap changes no clock net, so register clock pins over the limit still need the repair
  set clock_pins [clock_pins_over 60]
  if {$setup >= 0 && $hold >= 0 && [sta::max_slew_violation_count] == 0 && $clock_pins == 0} {
    utl::info FLW 78 [format "met by the threshold-voltage swap alone: setup %.1f ps, hold %.1f ps; no routing" $setup $hold]
    write_db $build/eco.odb
    exit
  }
  utl::info FLW 79 [format "after the threshold-voltage swap: setup %.1f ps, hold %.1f ps, %d slew misses, %d clock pins over 60 ps; repair and routing follow" \
    $setup $hold [sta::max_slew_violation_count] $clock_pins]
}

# The ECO routes its changed nets, and the nets of the last few markers, on a nearly clean route
# only. On a route with many violations left, the router would take up every violation again, which
# is the routing stage's work.
if {$violations eq "unknown" || [dict size $marker_nets] > 200} {
  utl::warn FLW 44 "$violations routing violations left on $input; no ECO until the route is nearly clean"
  write_db $build/eco.odb
  exit
}
utl::info FLW 58 "$violations routing violations left on $input on [dict size $marker_nets] signal nets, which are routed again"
set before [net_pins $block]

# The nets that repair_design leaves over their slew limit. Their routed wires are far longer than
# the placement estimate by which repair_design places its buffers (on the routed database of commit
# 24cc2df, net _107280_ had 38.3 fF of extracted wire against 12.8 fF estimated), so it found nothing
# to do on 11 of them, and 3 stayed over the limit through sign-off. Each such signal net gets a
# buffer halfway from its driver to the middle of its loads, which drives every load.
proc slew_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      if {![llength $pin]} {
        utl::error FLW 69 "slew violator $name is no pin or port"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        dict set nets [get_full_name $net] $net
      }
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 73 "slew violator line not read: $line"
    }
  }
  return [dict values $nets]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc buffer_slew_nets {block} {
  set buffered 0
  foreach net [slew_nets] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [llength [$db_net getBTerms]]} {
      utl::warn FLW 70 "slew miss on [get_full_name $net] left to the final stage: a clock or port net"
      continue
    }
    set driver [$db_net getFirstOutput]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set x 0.0
    set y 0.0
    foreach pin $loads {
      lassign [inst_center [sta::sta_to_db_inst [get_cells -of_objects $pin]]] lx ly
      set x [expr {$x + $lx}]
      set y [expr {$y + $ly}]
    }
    if {$driver eq "NULL" || ![llength $loads]} {
      utl::warn FLW 71 "slew miss on [get_full_name $net] left to the final stage: no driver or load"
      continue
    }
    lassign [inst_center [$driver getInst]] dx dy
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bx [expr {($dx + $x / [llength $loads]) / 2.0 / $dbu}]
    set by [expr {($dy + $y / [llength $loads]) / 2.0 / $dbu}]
    set target [expr {[llength $loads] > 1 ? [list -net [get_full_name $net]] : {}}]
    insert_buffer {*}$target -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_L -location [list $bx $by] \
      -buffer_name slew_buffer -net_name slew_net
    incr buffered
  }
  utl::info FLW 72 "$buffered nets over their slew limit after repair_design buffered halfway, [sta::max_slew_violation_count] pins over their limit now"
}

# Register clock pins over the sign-off clock slew limit, judged here at the slow corner, where the
# slews are larger than at the typical one. On the routed database of commit 24cc2df one pin was
# over: u_host.u_ingress.u_sync_q_head.first_stage[38]/CLK at 87.2 ps (75.4 ps at TT in sign-off),
# 48 um from its leaf buffer, while the next pin had 58.6 ps. Such pins get a buffer of their leaf's
# type halfway from the leaf buffer to them, ahead of the repair, so that hold repair sees the new
# clock arrival.
# Without -buffer_name, insert_buffer on one load pin crashed (signal 11 in makeNewInstName).
proc buffer_clock_pins {block limit} {
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      set net [get_nets -of_objects $pin]
      dict lappend nets [get_full_name $net] $pin
      utl::info FLW 74 [format "clock pin %s: slew %.1f ps at the slow corner" [get_full_name $pin] $slew]
    }
  }
  dict for {name pins} $nets {
    set db_net [sta::sta_to_db_net [get_nets $name]]
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 75 "clock net $name has no driving cell"
    }
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [inst_center [sta::sta_to_db_inst [get_cells -of_objects $pin]]] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    lassign [inst_center [$driver getInst]] dx dy
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bx [expr {($dx + $x / [llength $pins]) / 2.0 / $dbu}]
    set by [expr {($dy + $y / [llength $pins]) / 2.0 / $dbu}]
    set master [[[$driver getInst] getMaster] getName]
    set target [expr {[llength $pins] > 1 ? [list -net $name] : {}}]
    insert_buffer {*}$target -load_pins $pins -buffer_cell $master -location [list $bx $by] \
      -buffer_name clock_slew_buffer -net_name clock_slew_net
    set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
    $new_net setSigType CLOCK
    set buffer [[$new_net getFirstOutput] getInst]
    utl::info FLW 76 [format "clock net %s: %s %s at %s for %d pins on %s" $name $master [$buffer getName] \
      [$buffer getLocation] [llength $pins] [$new_net getName]]
  }
}

# Repair on the routed wires. Cells that the repair leaves as they are stay locked during
# legalization, so that only new and resized cells move. The set is taken before the repair: taken
# after it, it held the new buffers and resized cells too, the legalizer then moved no cell at all,
# and the cells that the repair had put on top of others stayed there (M1 to M4 shorts that no
# routing pass could remove, and scan-enable pins covered so that the router found no access point).
remove_fillers
set unchanged [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set unchanged [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
global_route -start_incremental
buffer_clock_pins $block 60
repair_design
buffer_slew_nets $block
repair_timing -setup -repair_tns 100 -max_passes 20 -skip_last_gasp -max_utilization 85
# One hold repair can stop with RSZ-0064 while a second call on the same database mends the rest:
# on the clock-tree database of commit fbdc06f the stage's call left -33.8 ps with 1,446 buffers,
# and a second call reached +10.0 ps with 1,761 more and setup unchanged.
for {set call 0} {$call < 3} {incr call} {
  repair_timing -hold -hold_margin 5 -max_utilization 85
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= 0} {
    break
  }
}
set locked {}
set moving 0
set padded {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $unchanged $name]
      && [dict get $unchanged $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr moving
    lappend padded [get_cells $name]
  }
}
utl::info FLW 61 "$moving new or resized cells to legalize, [llength $locked] locked"
# Keep one site free on each side of new and resized cells while they are legalized. This does
# not prevent the router's stops on pins without an access point (DRT-1231), which came on the
# scan enable of untouched flops in two of three attempts of the ECO of commit 619cbae with the
# padding in place; eco.sh starts a new attempt for those.
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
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
  } elseif {[dict exists $marker_nets $name]} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
utl::info FLW 42 "$changed nets to route again"
global_route -end_incremental -allow_congestion
write_db $build/eco_placed.odb
utl::info FLW 64 "repaired and legalized; the changed nets are routed in a session of their own"
