# Xtr clock trees

set corners {slow fast}
read_db $::env(XTR_BUILD)/place.odb
source flow/common.tcl
set block [ord::get_db_block]
read_sdc flow/sdc/xtr.sdc

# Estimate clock wires on M5, about a third of the platform's average resistance
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree, so that the builder balances the registers alone
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
utl::info FLW 20 "[expr {[llength $macro_clocks] / 2}] SRAM clock pins taken off the tree"

# Build the trees
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Find the buffers that drive no tree cell
proc leaf_buffer {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Move registers off tree nets that also drive tree buffers, onto the nearest leaf net below. The
# builder leaves a few registers on upper nets, which run up to 100 um and gave these registers an
# edge of over 60 ps at TT, and an early clock.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      if {[leaf_buffer $inst]} {
        lappend leaves $inst
      }
    } elseif {![regexp {^(INV|ICG)} $master] && ![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {![llength $leaves] || ![llength $registers]} {
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] - x y
    set nearest ""
    foreach leaf $leaves {
      lassign [[$leaf findITerm Y] getAvgXY] - lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [[$leaf findITerm Y] getNet]]
      }
    }
    $iterm disconnect
    $iterm connect [lindex $nearest 1]
    incr moved
  }
}
utl::info FLW 25 "$moved registers moved from upper tree nets to a leaf net"

# Double width and spacing on the upper three levels of each tree, where a net drives only tree
# buffers and gates. With the rule on every level above the leaves (about 450 nets), global
# routing ran more than twice as long.
create_ndr -name clock_trunk -width {M2:M7 *2} -spacing {M2:M7 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk 0
foreach port {core_clk host_clk cfg_clk} {
  set level_nets [list [$block findNet $port]]
  for {set level 0} {$level <= 3 && [llength $level_nets]} {incr level} {
    set next {}
    foreach net $level_nets {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|ICG)} $master]} {
          set leaf 1
          continue
        }
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
      if {$level > 0 && !$leaf} {
        $net setNonDefaultRule $trunk_rule
        incr trunk
      }
    }
    set level_nets $next
  }
}
utl::info FLW 21 "$trunk trunk nets on the double-width rule"

# Time with the built tree, and budget the ports from its mean arrival
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc flow/sdc/xtr.sdc
estimate_parasitics -placement

# Give each SRAM its own clock buffer at its clock pin. An SRAM clock pin is 25 fF, and hung straight on
# a tree net it slowed that net's edge to about 190 ps at TT and made the registers on the net late.
set sram_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_buffers {}
foreach {iterm net} $macro_clocks {
  set index [expr {[llength $sram_buffers] / 2}]
  set buffer [odb::dbInst_create $block $sram_master sram_clock_buffer_$index]
  lassign [$iterm getAvgXY] - x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  lappend sram_buffers $buffer [$iterm getInst]
}

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# The path iterator reads stored arrivals, so the timing is brought up to date first.
proc clock_latency {pin clock corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found $clock $corner]]
}
proc ungated {inst} {
  for {set step 0} {$step < 64} {incr step} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getBTermCount]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

# Find the inner ungated core_clk tree buffers
set target [expr {[mean_clock_arrival core_clk slow] - 60}]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [leaf_buffer $inst]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated $inst]} {
    continue
  }
  set latency [clock_latency [get_pins [$inst getName]/Y] core_clk slow]
  if {$latency ne ""} {
    lappend candidates [list $inst $net $latency]
  }
}

# Hang each SRAM buffer on the tree buffer whose output is nearest 60 ps ahead of the mean register
# arrival, less the SRAM buffer's own delay, and near it. The early clock gives the SRAM inputs their
# hold margin and the read data more time. The first pass takes no delay for the SRAM buffer and each
# later pass the delay measured before it. Every SRAM keeps the tree net that came nearest, and a tree net
# takes at most two SRAM buffers in a pass.
set own [dict create]
set best [dict create]
set chosen [dict create]
foreach pass {1 2 3} {
  set taken [dict create]
  foreach {buffer sram} $sram_buffers {
    lassign [[$buffer findITerm A] getAvgXY] - x y
    set delay [expr {[dict exists $own $buffer] ? [dict get $own $buffer] : 0.0}]
    set pick ""
    foreach candidate $candidates {
      lassign $candidate tree_buffer tree_net latency
      if {[dict exists $taken $tree_net] && [dict get $taken $tree_net] >= 2} {
        continue
      }
      lassign [[$tree_buffer findITerm Y] getAvgXY] - bx by
      # 1 ps of latency weighs as 2 um of wire
      set cost [expr {abs($latency + $delay - $target) + (abs($bx - $x) + abs($by - $y)) / 2000.0}]
      if {$pick eq "" || $cost < [lindex $pick 0]} {
        set pick [list $cost $tree_net $latency]
      }
    }
    if {$pick eq ""} {
      utl::error FLW 22 "no core_clk tree buffer to hang [$sram getName] on"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $pick 1]
    dict incr taken [lindex $pick 1]
    dict set chosen $buffer $pick
  }
  estimate_parasitics -placement
  foreach {buffer sram} $sram_buffers {
    lassign [dict get $chosen $buffer] - tree_net latency
    set arrival [clock_latency [get_pins [$sram getName]/clk] core_clk slow]
    dict set own $buffer [expr {$arrival - $latency}]
    set error [expr {abs($arrival - $target)}]
    if {![dict exists $best $buffer] || $error < [lindex [dict get $best $buffer] 0]} {
      dict set best $buffer [list $error $tree_net $arrival]
    }
  }
}
foreach {buffer sram} $sram_buffers {
  lassign [dict get $best $buffer] error tree_net arrival
  if {[[$buffer findITerm A] getNet] ne $tree_net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tree_net
  }
  utl::info FLW 23 [format "%s on %s through %s, %.0f ps against a target of %.0f ps" [$sram getName] \
    [$tree_net getName] [$buffer getName] $arrival $target]
}
estimate_parasitics -placement
report_clock_skew
foreach clock {core_clk host_clk cfg_clk} {
  utl::info FLW 24 [format "%s mean register latency %.1f ps (slow), %.1f ps (fast)" $clock \
    [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

# Repair setup on the worst paths, then hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 0 -max_passes 50 -skip_last_gasp -max_utilization 75
repair_timing -hold -hold_margin 10 -max_utilization 80
global_connect
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -corner $corner -path_delay min_max -format slack_only
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -corner fast -fields {fanout cap slew} -digits 1
write_db $build/cts.odb
