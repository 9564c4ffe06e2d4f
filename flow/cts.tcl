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

# Hang each SRAM on the ungated tree buffer whose output is nearest 60 ps ahead of the mean
# register arrival, and near the SRAM. The early clock gives the SRAM inputs their hold margin and the read
# data more time.
proc clock_latency {pin clock corner} {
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
set target [expr {[mean_clock_arrival core_clk slow] - 60}]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated $inst]} {
    continue
  }
  set latency [clock_latency [get_pins [$inst getName]/Y] core_clk slow]
  if {$latency ne ""} {
    lappend candidates [list $inst $net $latency]
  }
}
foreach {iterm net} $macro_clocks {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] - x y
  set best ""
  foreach candidate $candidates {
    lassign $candidate buffer buffer_net latency
    lassign [[$buffer findITerm Y] getAvgXY] - bx by
    # 1 ps of latency weighs as 2 um of wire
    set cost [expr {abs($latency - $target) + (abs($bx - $x) + abs($by - $y)) / 2000.0}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $buffer_net $latency]
    }
  }
  if {$best eq ""} {
    utl::error FLW 22 "no core_clk tree buffer to hang [$inst getName] on"
  }
  $iterm connect [lindex $best 1]
  utl::info FLW 23 [format "%s on %s, %.0f ps against a target of %.0f ps" [$inst getName] \
    [[lindex $best 1] getName] [lindex $best 2] $target]
}
estimate_parasitics -placement
report_clock_skew
foreach clock {core_clk host_clk cfg_clk} {
  utl::info FLW 24 [format "%s mean register latency %.1f ps (slow), %.1f ps (fast)" $clock \
    [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

# Legalize the tree buffers
detailed_placement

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
