# Xtr threshold-voltage swap on the routed wires, sourced by the final stage once the routed
# database has been timed from its own extraction.
#
# Each cell of the kit comes in three threshold voltages (R, L and SL) whose LEF macros have the same
# outline, pins and routing obstructions: only the implant layers inside the cell differ. Replacing a
# cell by its twin therefore leaves every wire and via as routed, and the parasitics as extracted, so
# these repairs need no legalization and no routing. The SLVT share that the specification allows
# (32% of the cells) leaves room for the few hundred cells that this touches.
#
#   setup: the cells of each path at SS with less than vt_setup_margin ps of slack go to SL
#   slew:  the driver of each pin over its slew limit at SS goes to SL
#   hold:  the cells of each path at FF with less than vt_hold_margin ps go one step slower
#          (SL to L, L to R), the launching register included; a swapped cell that then lies on a
#          setup path under vt_setup_margin, or drives a pin over its slew limit, is taken back
#
# Figures are in ps (the cells' Liberty is read first).

# The hold margin leaves room for the chip's flat timing, which has read a block's hold 4 to 6 ps
# worse than the block alone; a path whose cells are all R already keeps what it has.
set vt_setup_margin 4.0
set vt_hold_margin 6.0

proc vt_of {cell_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell_name - vt]} {
    return $vt
  }
  return ""
}

# Replace an instance by its twin of threshold voltage vt; 1 when it was replaced
proc vt_replace {inst vt} {
  set name [get_property $inst ref_name]
  set from [vt_of $name]
  if {$from eq "" || $from eq $vt} {
    return 0
  }
  set twin [regsub {_(SL|L|R)$} $name _$vt]
  set lib_cell [get_lib_cells -quiet */$twin]
  if {![llength $lib_cell]} {
    return 0
  }
  replace_cell $inst [lindex $lib_cell 0]
  return 1
}

# The instances on a path's data part, from its startpoint (the launching register or the input
# port) to its endpoint, without the clock network that leads to the startpoint or any cell that
# drives a clock (a clock-tree cell on one path is on the capture side of many others)
proc vt_path_insts {path_end} {
  set pins [[$path_end path] pins]
  set names {}
  foreach pin $pins {
    lappend names [get_full_name $pin]
  }
  # The path lists its pins from the endpoint back, and past the startpoint into its clock network
  set start_name [get_full_name [get_property $path_end startpoint]]
  set start [lsearch -exact $names $start_name]
  set end [lsearch -exact $names [get_full_name [get_property $path_end endpoint]]]
  if {$start < 0 || $end < 0} {
    utl::error FLW 68 "path from $start_name: startpoint or endpoint not among its pins"
  }
  if {$start < $end} {
    set pins [lrange $pins $start $end]
  } else {
    set pins [lrange $pins $end $start]
  }
  set insts {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} {
      continue
    }
    lappend insts [get_cells -of_objects $pin]
  }
  return $insts
}

proc vt_worst {delay} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
}

# Setup: every cell of the failing paths to SL, in rounds, until no path is under the margin
set vt_counts [dict create setup 0 slew 0 hold 0 undone 0]
for {set round 0} {$round < 8} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 4 \
    -slack_max $vt_setup_margin]
  if {![llength $ends]} {
    break
  }
  # Read every path before the first swap: a change to the netlist frees the paths found before it
  set groups {}
  foreach path_end $ends {
    lappend groups [vt_path_insts $path_end]
  }
  set swapped 0
  foreach insts $groups {
    foreach inst $insts {
      incr swapped [vt_replace $inst SL]
    }
  }
  dict incr vt_counts setup $swapped
  utl::info FLW 62 [format "threshold-voltage swap, setup round %d: %d paths under %.1f ps, %d cells to SL, worst setup now %.1f ps" \
    $round [llength $ends] $vt_setup_margin $swapped [vt_worst max]]
  if {!$swapped} {
    break
  }
}

# The pins over their slew limit, read from the violator report (the Tcl interface has the count only)
proc vt_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - name]} {
      lappend pins [get_pins $name]
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 66 "slew violator line not read: $line"
    }
  }
  return $pins
}

# Slew: the driver of each pin over its limit to SL
foreach pin [vt_slew_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    dict incr vt_counts slew [vt_replace [get_cells -of_objects $driver] SL]
  }
}
utl::info FLW 63 "threshold-voltage swap, slew: [dict get $vt_counts slew] drivers to SL, [sta::max_slew_violation_count] pins over their limit now"

# Hold: the cells of each failing path one step slower, a whole round at once, since each timing
# query after a swap costs a timing update. Then every swapped cell that lies on a setup path under
# the margin, or drives a pin over its slew limit, is taken back and left out of later rounds.
proc vt_names {insts} {
  set names {}
  foreach inst $insts {
    lappend names [get_full_name $inst]
  }
  return $names
}
set kept_out [dict create]
for {set round 0} {$round < 6} {incr round} {
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $vt_hold_margin]
  if {![llength $ends]} {
    break
  }
  set candidates [dict create]
  foreach path_end $ends {
    foreach inst [vt_path_insts $path_end] {
      set name [get_full_name $inst]
      if {![dict exists $kept_out $name]} {
        dict set candidates $name $inst
      }
    }
  }
  set swapped [dict create]
  dict for {name inst} $candidates {
    set cell [get_property $inst ref_name]
    set slower [dict get {SL L L R R {} {} {}} [vt_of $cell]]
    if {$slower ne "" && [vt_replace $inst $slower]} {
      dict set swapped $name [list $inst $cell]
    }
  }
  if {![dict size $swapped]} {
    break
  }
  set bad [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 4 \
    -slack_max $vt_setup_margin] {
    foreach name [vt_names [vt_path_insts $path_end]] {
      dict set bad $name 1
    }
  }
  foreach pin [vt_slew_pins] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
      dict set bad [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  # A slower register also needs its data held longer: one that now captures a path under the
  # hold margin is taken back too
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 4000 -endpoint_path_count 1 \
    -slack_max $vt_hold_margin] {
    dict set bad [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
  }
  set undone 0
  dict for {name entry} $swapped {
    if {[dict exists $bad $name]} {
      lassign $entry inst cell
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      dict set kept_out $name 1
      incr undone
    }
  }
  dict incr vt_counts hold [expr {[dict size $swapped] - $undone}]
  dict incr vt_counts undone $undone
  utl::info FLW 64 [format "threshold-voltage swap, hold round %d: %d paths under %.1f ps, %d cells one step slower, %d taken back, worst hold now %.1f ps" \
    $round [llength $ends] $vt_hold_margin [dict size $swapped] $undone [vt_worst min]]
  if {$undone == [dict size $swapped]} {
    break
  }
}
utl::info FLW 65 [format "threshold-voltage swap: %d cells for setup, %d for slew, %d for hold (%d taken back); setup %.1f ps, hold %.1f ps, %d slew misses" \
  [dict get $vt_counts setup] [dict get $vt_counts slew] [dict get $vt_counts hold] [dict get $vt_counts undone] \
  [vt_worst max] [vt_worst min] [sta::max_slew_violation_count]]
