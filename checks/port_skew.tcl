# Clock arrival at the port registers

set check port_skew
source checks/timing_setup.tcl
if {!$tree_built} {
  puts "port_skew: FAIL the clocks are ideal, so no arrival can be measured"
  exit 1
}

# The north strip has its own branch of the core_clk tree, so that its registers lie within this
# distance of the core_clk register mean, which the port budgets count from. The strip is judged
# against that mean and not its own, because a strip balanced about its own mean can still sit far
# from the core's.
set north_limit 30.0
set core_mean [mean_clock_arrival core_clk]
puts [format "port_skew: core_clk register mean %.1f ps" $core_mean]

# Registers on the paths of each edge's ports
set groups {
  north core_clk {emu_step emu_sample*} {emu_stall emu_drive*}
  south host_clk {ingress_valid ingress_data* ingress_chan* ingress_last egress_ready}
    {ingress_ready* egress_valid egress_data* egress_chan* egress_last}
  west cfg_clk {reg_req reg_write reg_addr* reg_wdata*} {reg_ack reg_rdata*}
}
set registers [dict create]
foreach cell [all_registers -edge_triggered] {
  dict set registers [get_full_name $cell] 1
}

set failed 0
foreach {group clock inputs outputs} $groups {
  set found [dict create]
  foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {[llength $cell] && [dict exists $registers [get_full_name $cell]]} {
      dict set found [get_full_name $cell] $cell
    }
  }
  foreach path [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 8] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {[llength $cell] && [dict exists $registers [get_full_name $cell]]} {
      dict set found [get_full_name $cell] $cell
    }
  }
  if {![dict size $found]} {
    puts "port_skew: FAIL no registers found on the $group ports"
    incr failed
    continue
  }

  # Arrival midway between the early and late clock edge, as the port budgets count it
  set arrivals {}
  dict for {name cell} $found {
    set pin [get_pins -of_objects $cell -filter "is_clock"]
    lappend arrivals [list [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}] $name]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set farthest [expr {max($mean - [lindex $earliest 0], [lindex $latest 0] - $mean)}]
  puts [format "port_skew: %-5s %-8s %4d registers, mean %6.1f ps, %6.1f to %6.1f ps, at most %5.1f ps from the mean" \
    $group $clock [llength $arrivals] $mean [lindex $earliest 0] [lindex $latest 0] $farthest]
  puts "port_skew:   earliest [lindex $earliest 1], latest [lindex $latest 1]"
  if {$group eq "north"} {
    set from_core [expr {max($core_mean - [lindex $earliest 0], [lindex $latest 0] - $core_mean)}]
    puts [format "port_skew: north strip at most %.1f ps from the core_clk mean" $from_core]
    if {$from_core > $north_limit} {
      puts [format "port_skew: FAIL the north strip registers lie up to %.1f ps from the core_clk mean, over %.1f ps" \
        $from_core $north_limit]
      incr failed
    }
  }
}

if {$failed} {
  exit 1
}
puts "port_skew: passed at $corner"
