# Xtr clock trees

set corners {slow fast}
read_db $::env(XTR_BUILD)/place.odb
source flow/common.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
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

# Find the north port registers: the first register after each emu input and the last before each
# emu output, through the port buffers and the synchronous reset gates
set north_registers [dict create]
foreach path [find_timing_paths -from [get_ports {emu_step emu_sample*}] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
  dict set north_registers [$inst getName] $inst
}
foreach path [find_timing_paths -to [get_ports {emu_stall emu_drive*}] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 8] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$cell ne ""} {
    set inst [sta::sta_to_db_inst $cell]
    dict set north_registers [$inst getName] $inst
  }
}

if {![dict size $north_registers]} {
  utl::error FLW 32 "no register found on the emu ports"
}

# Sort them by the clock net's source, the core_clk port or a channel clock gate
proc clock_source {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {[$net getBTermCount]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set branches [dict create]
dict for {name inst} $north_registers {
  set iterm [$inst findITerm CLK]
  set source [clock_source [$iterm getNet]]
  if {$source eq ""} {
    utl::error FLW 26 "north port register $name has a clock from neither core_clk nor a clock gate"
  }
  dict lappend branches $source $iterm
}
foreach {source iterms} $branches {
  foreach iterm $iterms {
    $iterm disconnect
  }
}
set gated [expr {[dict size $branches] - [dict exists $branches core_clk]}]
utl::info FLW 27 "[dict size $north_registers] north port registers taken off the tree, for the north branch and $gated gated branches"

# Find the macro rows as the merged y spans of the placed macros
set spans {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box yMax]]
    lappend macro_boxes $box
  }
}
set macro_rows {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  if {[llength $macro_rows] && $low <= [lindex $macro_rows end 1]} {
    lset macro_rows end 1 [expr {max($high, [lindex $macro_rows end 1])}]
  } else {
    lappend macro_rows $span
  }
}
if {[llength $macro_rows] != 2} {
  utl::error FLW 50 "[llength $macro_rows] macro rows found, where the floorplan has two"
}
lassign $macro_rows row_b row_a
utl::info FLW 51 [format "bank row A at y %.2f to %.2f um, row B at y %.2f to %.2f um" \
  {*}[lmap value [concat $row_a $row_b] {expr {$value / double($micron)}}]]

# Name the band of a point: north, spine, south, or a logic column of a row, counted by the macros to its west
proc band_of {x y} {
  lassign $::row_a a_low a_high
  lassign $::row_b b_low b_high
  if {$y >= $a_high} {
    return north
  }
  if {$y > $b_high && $y < $a_low} {
    return spine
  }
  if {$y <= $b_low} {
    return south
  }
  set row [expr {$y >= $a_low ? "a" : "b"}]
  lassign [expr {$row eq "a" ? $::row_a : $::row_b}] low high
  set west 0
  foreach box $::macro_boxes {
    if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMin] + [$box xMax] < 2 * $x} {
      incr west
    }
  }
  return row_${row}_column_$west
}

# Sort the core_clk sinks by their clock source (the core_clk port or a channel clock gate) and by
# band. The clock gates stay on the port and get chains of their own.
set port_net [[$block findBTerm core_clk] getNet]
set clock_gates {}
foreach iterm [$port_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend clock_gates [$iterm getInst]
  }
}
set sources [list core $port_net]
set index 0
foreach gate $clock_gates {
  lappend sources gate$index [[$gate findITerm GCLK] getNet]
  incr index
}
set groups {}
foreach {label net} $sources {
  set bands [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    dict lappend bands [band_of $x $y] [list $x $y $iterm]
  }
  # A band with few sinks joins the same source's band whose centre is nearest, rather than taking
  # a root and a chain for a handful of registers
  set centres [dict create]
  dict for {band sinks} $bands {
    dict set centres $band [list [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / double([llength $sinks])}] \
      [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks])}]]
  }
  foreach band [dict keys $bands] {
    set sinks [dict get $bands $band]
    if {[llength $sinks] >= 32 || [dict size $bands] < 2} {
      continue
    }
    lassign [dict get $centres $band] x y
    set nearest ""
    dict for {other other_sinks} $bands {
      if {$other eq $band || [llength $other_sinks] < 32} {
        continue
      }
      lassign [dict get $centres $other] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $other]
      }
    }
    if {$nearest ne ""} {
      dict lappend bands [lindex $nearest 1] {*}$sinks
      dict unset bands $band
    }
  }
  dict for {band sinks} $bands {
    lappend groups [list $label $net $band $sinks]
  }
}

# Move each clock gate to the centre of its largest group. The placer put the gates by their
# enable logic, some in the spine while most of their registers lie in the north band, and a clock
# that runs from the port down to a gate and back up costs every group its detour.
foreach gate $clock_gates {
  set net [[$gate findITerm GCLK] getNet]
  set largest ""
  foreach group $groups {
    lassign $group label source band sinks
    if {$source eq $net && ($largest eq "" || [llength $sinks] > [llength [lindex $largest 3]])} {
      set largest $group
    }
  }
  set xs [lmap sink [lindex $largest 3] {lindex $sink 0}]
  set ys [lmap sink [lindex $largest 3] {lindex $sink 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$gate getLocation] old_x old_y
  $gate setLocation $x $y
  utl::info FLW 55 [format "clock gate %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, by its %s group" [$gate getName] \
    [expr {$old_x / double($micron)}] [expr {$old_y / double($micron)}] [expr {$x / double($micron)}] \
    [expr {$y / double($micron)}] [lindex $largest 2]]
}

# Hang each group's sinks on a root buffer at the centre of their span. The root is fed later from
# the group's source through a delay chain.
set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set band_roots {}
set band_nets {}
foreach group $groups {
  lassign $group label source band sinks
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set root [odb::dbInst_create $block $root_master clock_root_${label}_$band]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_band_${label}_$band]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  foreach sink $sinks {
    [lindex $sink 2] disconnect
    [lindex $sink 2] connect $net
  }
  lappend band_roots [list ${label}_$band $root $source [lmap sink $sinks {lindex $sink 2}]]
  lappend band_nets [$net getName]
  utl::info FLW 52 [format "group %s_%s: %d sinks, root at (%.1f, %.1f) um" $label $band [llength $sinks] \
    [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# Build a tree under each group root. Without the list the builder would buffer the port net again
# over the whole die, and a gated net gets a tree only if it is listed. The builder splits the list
# at spaces, so it is passed as a plain string to keep the braces of escaped names out.
set tree_nets [concat $band_nets host_clk cfg_clk]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -clk_nets [join $tree_nets]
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

# Double spacing on the upper three levels of each tree, where a net drives only tree buffers and
# gates. With the rule on every level above the leaves (about 450 nets), global routing ran more
# than twice as long. M2 to M7 take rectangles only, and a double-width wire that bends or meets a
# via is not one: all 75 violations that 40 router passes left were such shapes on these nets.
create_ndr -name clock_trunk -spacing {M2:M7 *2}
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
utl::info FLW 21 "$trunk trunk nets on the double-spacing rule"

# Time with the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc flow/sdc/xtr.sdc
estimate_parasitics -placement

# Cells and nets of the added clock structures
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc place_buffer {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}
# A net is never named like its driving buffer: OpenSTA's SPEF reader reads the nodes of such a net
# as pins of the instance and drops its parasitics (STA-1652).
proc clock_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  return $net
}
proc net_location {net} {
  if {[$net getBTermCount]} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lassign [$iterm getAvgXY] - x y
      return [list $x $y]
    }
  }
  error "net [$net getName] has no driver"
}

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
proc iterm_latency {iterm corner} {
  return [clock_latency [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] core_clk $corner]
}
proc spread {iterms corner} {
  set values {}
  foreach iterm $iterms {
    lappend values [iterm_latency $iterm $corner]
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}

# A balanced trunk over the span lo to hi, halved at each level, with the leaves hung on the taps of
# the last level. It returns the buffer at the centre, or nothing where no leaf falls in the span.
proc trunk_node {name level lo hi y leaves} {
  set inside {}
  foreach leaf $leaves {
    lassign $leaf x - inst
    if {$x >= $lo && $x <= $hi} {
      lappend inside $leaf
    }
  }
  if {![llength $inside]} {
    return ""
  }
  set centre [expr {($lo + $hi) / 2.0}]
  set buffer [place_buffer $::trunk_master ${name}_${level}_[expr {round($centre)}] $centre $y]
  set net [clock_net [$buffer getName]]
  [$buffer findITerm Y] connect $net
  if {$level == 0} {
    foreach leaf $inside {
      [[lindex $leaf 2] findITerm A] connect $net
    }
  } else {
    set left {}
    set right {}
    foreach leaf $inside {
      if {[lindex $leaf 0] < $centre} {
        lappend left $leaf
      } else {
        lappend right $leaf
      }
    }
    foreach child [list [trunk_node $name [expr {$level - 1}] $lo $centre $y $left] \
      [trunk_node $name [expr {$level - 1}] $centre $hi $y $right]] {
      if {$child ne ""} {
        [$child findITerm A] connect $net
      }
    }
  }
  if {$level > 0} {
    lappend ::trunk_nets $net
  }
  return $buffer
}

# Hang the registers on leaves of about ten, sorted along x, and the leaves on a trunk with a tap for
# every four leaves or so. The trunk's root is fed later through a delay chain.
proc build_branch {name iterms} {
  set sinks {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    lappend sinks [list $x $y $iterm]
  }
  set sinks [lsort -real -index 0 $sinks]
  set count [expr {int(ceil([llength $sinks] / 10.0))}]
  set leaves {}
  set sum_y 0.0
  for {set index 0} {$index < $count} {incr index} {
    set group [lrange $sinks [expr {$index * [llength $sinks] / $count}] [expr {($index + 1) * [llength $sinks] / $count - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}]
    set leaf [place_buffer $::leaf_master ${name}_leaf_$index $x $y]
    set net [clock_net ${name}_leaf_$index]
    [$leaf findITerm Y] connect $net
    foreach sink $group {
      [lindex $sink 2] connect $net
    }
    lappend leaves [list $x $y $leaf]
    set sum_y [expr {$sum_y + $y}]
  }
  set levels [expr {max(0, int(ceil(log($count / 4.0) / log(2))))}]
  set lo [tcl::mathfunc::min {*}[lmap leaf $leaves {lindex $leaf 0}]]
  set hi [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 0}]]
  return [trunk_node $name $levels $lo $hi [expr {$sum_y / $count}] $leaves]
}

# A chain of count delay buffers from the source net to the load pin. The first buffer sits at the
# source's driver, so that the source net (a clock gate's output or a tree net) takes no long wire
# and its own sinks keep their arrival. It returns the chain's buffers.
proc build_chain {name source load count} {
  lassign [net_location $source] sx sy
  lassign [$load getAvgXY] - lx ly
  set net $source
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set buffer [place_buffer $::delay_master ${name}_delay_$index [expr {$sx + ($lx - $sx) * $fraction}] \
      [expr {$sy + ($ly - $sy) * $fraction}]]
    [$buffer findITerm A] connect $net
    set net [clock_net [$buffer getName]]
    [$buffer findITerm Y] connect $net
    lappend chain $buffer
  }
  $load disconnect
  $load connect $net
  return $chain
}
proc remove_chain {chain} {
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Feed each clock gate from the core_clk port, and each group root from its source, through a delay
# chain of its own, with at least one stage for every 50 um from the source, so that only these
# chains cross the macro rows. The clock gates' chains keep that least length; the groups' chains
# set the arrivals.
proc minimum_stages {source load} {
  lassign [net_location $source] sx sy
  lassign [$load getAvgXY] - x y
  return [expr {max(1, round((abs($x - $sx) + abs($y - $sy)) / (50.0 * $::micron)))}]
}
set index 0
foreach gate $clock_gates {
  build_chain clock_feed_gate${index}_clk $port_net [$gate findITerm CLK] \
    [minimum_stages $port_net [$gate findITerm CLK]]
  incr index
}
set band_structures {}
foreach entry $band_roots {
  lassign $entry name root source sinks
  set load [$root findITerm A]
  set minimum [minimum_stages $source $load]
  set chain [build_chain clock_feed_$name $source $load $minimum]
  lappend band_structures [dict create name clock_feed_$name source $source load $load sinks $sinks chain $chain \
    minimum $minimum]
}
detailed_placement

# Set the chains so that every group arrives with the latest one at SS. The target is the latest group
# whose chain is at its minimum, which no chain can bring earlier.
set stage_delay 17.0
set previous [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -placement
  set measured {}
  set gains {}
  foreach structure $band_structures {
    set arrival [lindex [spread [dict get $structure sinks] slow] 0]
    set count [llength [dict get $structure chain]]
    set name [dict get $structure name]
    if {[dict exists $previous $name]} {
      lassign [dict get $previous $name] before_count before_arrival
      if {$count != $before_count} {
        lappend gains [expr {($arrival - $before_arrival) / ($count - $before_count)}]
      }
    }
    dict set previous $name [list $count $arrival]
    dict set structure arrival $arrival
    lappend measured $structure
  }
  if {[llength $gains]} {
    set stage_delay [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  }
  set target 0.0
  foreach structure $measured {
    if {[llength [dict get $structure chain]] == [dict get $structure minimum]} {
      set target [expr {max($target, [dict get $structure arrival])}]
    }
  }
  set worst 0.0
  set changed 0
  set band_structures {}
  foreach structure $measured {
    set count [llength [dict get $structure chain]]
    set error [expr {$target - [dict get $structure arrival]}]
    set worst [expr {max($worst, abs($error))}]
    set wanted [expr {max([dict get $structure minimum], $count + round($error / $stage_delay))}]
    if {$pass < 5 && $wanted != $count} {
      remove_chain [dict get $structure chain]
      dict set structure chain [build_chain [dict get $structure name] [dict get $structure source] \
        [dict get $structure load] $wanted]
      incr changed
    }
    lappend band_structures $structure
  }
  utl::info FLW 53 [format "band chains, pass %d: target %.1f ps, worst error %.1f ps, stage %.1f ps, %d chains changed" \
    $pass $target $worst $stage_delay $changed]
  if {!$changed} {
    break
  }
  detailed_placement
}
estimate_parasitics -placement

# Put the chains, which carry the clock across the macro rows, on the double-spacing rule
set mean [dict create slow [mean_clock_arrival core_clk slow] fast [mean_clock_arrival core_clk fast]]
foreach structure $band_structures {
  foreach buffer [dict get $structure chain] {
    [[$buffer findITerm Y] getNet] setNonDefaultRule $trunk_rule
  }
  set line [format "%s: %d sinks, %d delay stages" [dict get $structure name] [llength [dict get $structure sinks]] \
    [llength [dict get $structure chain]]]
  foreach corner {slow fast} {
    lassign [spread [dict get $structure sinks] $corner] average earliest latest
    set centre [dict get $mean $corner]
    append line [format ", %s %+.1f to %+.1f ps from the mean" $corner [expr {$earliest - $centre}] [expr {$latest - $centre}]]
  }
  utl::info FLW 54 $line
}

# Build the north branch from the core_clk port and one branch from each channel clock gate
set trunk_nets {}
set structures {}
set index 0
foreach {source iterms} $branches {
  if {$source eq "core_clk"} {
    set name north_clock
    set net [[$block findBTerm core_clk] getNet]
  } else {
    set name north_gated_clock_$index
    set net [[[$block findInst $source] findITerm GCLK] getNet]
    incr index
  }
  set root [build_branch $name $iterms]
  set chain [build_chain $name $net [$root findITerm A] 1]
  lappend structures [dict create name $name source $net load [$root findITerm A] sinks $iterms offset 0.0 chain $chain]
}
foreach net $trunk_nets {
  $net setNonDefaultRule $trunk_rule
}
utl::info FLW 28 "[llength $trunk_nets] north trunk nets on the double-spacing rule"

# Give each SRAM its own clock buffer at its clock pin. An SRAM clock pin is 25 fF, and hung straight on
# a tree net it slowed that net's edge to about 190 ps at TT and made the registers on the net late.
set sram_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_buffers {}
foreach {iterm net} $macro_clocks {
  set index [expr {[llength $sram_buffers] / 2}]
  set buffer [place_buffer $sram_master sram_clock_buffer_$index {*}[lrange [$iterm getAvgXY] 1 2]]
  set sram_net [clock_net sram_clock_$index]
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  lappend sram_buffers $buffer [$iterm getInst]
}

# Find the ungated core_clk tree buffers, whose nets can feed an SRAM clock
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
set candidates {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^(north_|sram_)} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated $inst]} {
    continue
  }
  lassign [[$inst findITerm Y] getAvgXY] - x y
  lappend candidates [list $net $x $y [clock_latency [get_pins [$inst getName]/Y] core_clk slow]]
}
utl::info FLW 29 "[llength $candidates] ungated core_clk tree nets can feed an SRAM clock"

# Clock arrival targets at SS against the core_clk register mean. The bank SRAMs take their clock
# later than the registers, which moves time from the return stage (E3 to E4) to the request stage
# (E2 to E3). The microcode SRAMs sit between their address and read paths.
set bank_offset 120.0
set microcode_offset -40.0
set sram_tolerance 15.0
foreach {buffer sram} $sram_buffers {
  lassign [[$buffer findITerm A] getAvgXY] - x y
  set nearest [lindex [lsort -real -index 0 [lmap candidate $candidates {
    list [expr {abs([lindex $candidate 1] - $x) + abs([lindex $candidate 2] - $y)}] {*}$candidate
  }]] 0]
  set offset [expr {[[$sram getMaster] getName] eq "fakeram_256x64" ? $bank_offset : $microcode_offset}]
  set chain [build_chain [$buffer getName] [lindex $nearest 1] [$buffer findITerm A] 1]
  lappend structures [dict create name [$buffer getName] source [lindex $nearest 1] latency [lindex $nearest 4] \
    load [$buffer findITerm A] sinks [list [$sram findITerm clk]] offset $offset chain $chain]
}

# Pick an SRAM's source net and chain length for a target, from its own delay (the SRAM buffer and the
# wires, measured on the last pass). Every 2 um of distance to the source weighs as 1 ps of error.
proc sram_source {structure target own stage_delay} {
  lassign [[dict get $structure load] getAvgXY] - x y
  set best ""
  foreach candidate $::candidates {
    lassign $candidate net cx cy latency
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($::micron)}]
    if {$distance > 120} {
      continue
    }
    set count [expr {max(1, round(($target - $own - $latency) / $stage_delay))}]
    set cost [expr {abs($target - $own - $latency - $count * $stage_delay) + $distance / 2.0}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $latency $count]
    }
  }
  if {$best eq ""} {
    return [list [dict get $structure source] [dict get $structure latency] [llength [dict get $structure chain]]]
  }
  return [lrange $best 1 end]
}

# Set each structure's delay chain, and each SRAM's source net, so that its sinks arrive at their
# target at SS. The first pass has one stage, and each later pass corrects by the remaining error at
# the stage delay measured so far (17 ps at SS before any is measured). An SRAM may take another
# source net in the first three passes; later passes change only the lengths, so that the search
# settles. The new buffers are legalized in every pass, because a moved buffer changes its delay.
set stage_delay 17.0
set previous [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival core_clk slow]
  set gains {}
  set measured {}
  set worst 0.0
  foreach structure $structures {
    lassign [spread [dict get $structure sinks] slow] arrival
    dict set structure arrival $arrival
    set count [llength [dict get $structure chain]]
    set name [dict get $structure name]
    if {[dict exists $previous $name]} {
      lassign [dict get $previous $name] before_count before_arrival before_source
      if {$count != $before_count && $before_source eq [dict get $structure source]} {
        lappend gains [expr {($arrival - $before_arrival) / ($count - $before_count)}]
      }
    }
    dict set previous $name [list $count $arrival [dict get $structure source]]
    set worst [expr {max($worst, abs($mean + [dict get $structure offset] - $arrival))}]
    lappend measured $structure
  }
  if {[llength $gains]} {
    set stage_delay [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
  }
  set changed 0
  set structures {}
  foreach structure $measured {
    set count [llength [dict get $structure chain]]
    set target [expr {$mean + [dict get $structure offset]}]
    set error [expr {$target - [dict get $structure arrival]}]
    set source [dict get $structure source]
    if {[dict exists $structure latency] && abs($error) <= $sram_tolerance / 2} {
      set wanted $count
    } elseif {[dict exists $structure latency] && $pass < 3} {
      set own [expr {[dict get $structure arrival] - [dict get $structure latency] - $count * $stage_delay}]
      lassign [sram_source $structure $target $own $stage_delay] source latency wanted
      dict set structure latency $latency
    } else {
      set wanted [expr {max(1, $count + round($error / $stage_delay))}]
    }
    if {$pass < 7 && ($wanted != $count || $source ne [dict get $structure source])} {
      remove_chain [dict get $structure chain]
      dict set structure source $source
      dict set structure chain [build_chain [dict get $structure name] $source [dict get $structure load] $wanted]
      incr changed
    }
    lappend structures $structure
  }
  utl::info FLW 30 [format "delay chains, pass %d: core_clk mean %.1f ps, worst error %.1f ps, stage %.1f ps, %d chains changed" \
    $pass $mean $worst $stage_delay $changed]
  if {!$changed} {
    break
  }
  detailed_placement
}
estimate_parasitics -placement

# Report the north branches and the SRAM arrivals against their targets
set mean [dict create slow [mean_clock_arrival core_clk slow] fast [mean_clock_arrival core_clk fast]]
foreach structure $structures {
  set line [format "%s: %d sinks, %d delay stages" [dict get $structure name] [llength [dict get $structure sinks]] \
    [llength [dict get $structure chain]]]
  foreach corner {slow fast} {
    lassign [spread [dict get $structure sinks] $corner] average earliest latest
    set centre [dict get $mean $corner]
    append line [format ", %s %+.1f to %+.1f ps from the mean" $corner [expr {$earliest - $centre}] [expr {$latest - $centre}]]
  }
  set error [expr {[lindex [spread [dict get $structure sinks] slow] 0] - [dict get $mean slow] - [dict get $structure offset]}]
  append line [format ", target %+.0f ps" [dict get $structure offset]]
  if {[string match sram_* [dict get $structure name]]} {
    set sram [[lindex [dict get $structure sinks] 0] getInst]
    set line "[$sram getName] through $line"
    if {abs($error) > $sram_tolerance} {
      utl::warn FLW 31 [format "%s arrives %.1f ps from its target at SS, over %.0f ps" [$sram getName] $error $sram_tolerance]
    }
  }
  utl::info FLW 23 $line
}
report_clock_skew
foreach clock {core_clk host_clk cfg_clk} {
  utl::info FLW 24 [format "%s mean register latency %.1f ps (slow), %.1f ps (fast)" $clock \
    [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

# Budget the ports from the mean arrival of the finished tree
read_sdc flow/sdc/xtr.sdc

# Repair setup on the worst paths, then hold at both corners
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 0 -max_passes 50 -skip_last_gasp -max_utilization 75

# Call the hold repair again while it stops short with RSZ-0064. On the placement of commit d94150c
# one call stopped at -40.3 ps after 1,710 buffers, and each buffer left to the global-routing stage
# costs about four times as much there.
for {set call 0} {$call < 3} {incr call} {
  repair_timing -hold -hold_margin 10 -max_utilization 80
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= 0} {
    break
  }
}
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
