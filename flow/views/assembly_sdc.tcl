# Constraints for chip assembly

if {[llength $argv] < 5} {
  puts "usage: tclsh assembly_sdc.tcl MODE OUTPUT PORTS EFFECTIVE_SDC CORNER=ARRIVALS ..."
  exit 2
}
lassign $argv mode output port_table effective
set arrival_files [lrange $argv 4 end]

# Objects are kept as kind:name words
proc objects {value} {
  set found {}
  foreach item $value {
    if {[llength $item] != 1 || [lindex $item 0] ne $item} {
      lappend found {*}[objects $item]
    } else {
      lappend found $item
    }
  }
  return $found
}
proc names {value kind} {
  set found {}
  foreach item [objects $value] {
    if {![string match $kind:* $item]} {
      error "expected only ${kind}s, found $item"
    }
    lappend found [string range $item [string length $kind:] end]
  }
  return $found
}
proc get_ports {pattern} { lmap name $pattern { string cat port: $name } }
proc get_clocks {pattern} { lmap name $pattern { string cat clock: $name } }
proc get_pins {pattern} { lmap name $pattern { string cat pin: $name } }
proc get_lib_cells {pattern} { lmap name $pattern { string cat lib_cell: $name } }

# Split the options of a command into a dict of flags and the words left over
proc options {words flags valued} {
  set found [dict create]
  set rest {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $valued} {
      incr index
      dict set found $word [lindex $words $index]
    } elseif {$word in $flags} {
      dict set found $word 1
    } else {
      lappend rest $word
    }
  }
  return [list $found $rest]
}

# Record what the timer holds
set clocks [dict create]
set delays {}
set drivers [dict create]
set loads [dict create]
set cases [dict create]
set port_exceptions {}
set left_out [dict create]

proc current_design {args} {}
proc create_clock {args} {
  lassign [options $args {} {-name -period -waveform}] found rest
  dict set ::clocks [dict get $found -name] [dict create period [dict get $found -period] \
    source [names $rest port] setup 0 hold 0]
}
proc set_clock_uncertainty {args} {
  lassign [options $args {-setup -hold} {}] found rest
  lassign $rest value clock
  foreach side {setup hold} {
    if {[dict exists $found -$side]} {
      dict set ::clocks $clock $side $value
    }
  }
}
proc set_propagated_clock {args} { dict incr ::left_out set_propagated_clock }
proc set_timing_derate {args} { dict incr ::left_out set_timing_derate }
proc set_logic_dc {args} { dict incr ::left_out set_logic_dc }
proc port_delay {direction words} {
  lassign [options $words {-min -max -add_delay -rise -fall} {-clock -reference_pin}] found rest
  lassign $rest value ports
  if {[dict exists $found -rise] || [dict exists $found -fall]} {
    error "a $direction delay for one edge only is not carried"
  }
  set sides [expr {[dict exists $found -min] ? "min" : [dict exists $found -max] ? "max" : "min max"}]
  set clock [lindex [names [dict get $found -clock] clock] 0]
  set referenced [dict exists $found -reference_pin]
  foreach port [names $ports port] {
    foreach side $sides {
      lappend ::delays [list $direction $port $clock $side $value $referenced]
    }
  }
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }
proc set_driving_cell {args} {
  lassign [options $args {} {-lib_cell -pin -input_transition_rise -input_transition_fall}] found rest
  foreach port [names $rest port] {
    dict set ::drivers $port [list [dict get $found -lib_cell] [dict get $found -pin]]
  }
}
proc set_load {args} {
  lassign [options $args {} {-pin_load}] found rest
  foreach port [names $rest port] {
    dict set ::loads $port [dict get $found -pin_load]
  }
}
proc set_case_analysis {value ports} {
  foreach port [names $ports port] {
    dict set ::cases $port $value
  }
}
proc exception {command words} {
  lassign [options $words {-setup -hold -ignore_clock_latency} {-from -to -through}] found rest
  set from [objects [expr {[dict exists $found -from] ? [dict get $found -from] : {}}]]
  if {[llength $from] && [llength [lsearch -all -inline -not $from port:*]] == 0 && ![dict exists $found -to] \
    && ![dict exists $found -through]} {
    lappend ::port_exceptions [list $command [dict keys $found] [names $from port] $rest]
  } else {
    dict incr ::left_out $command
  }
}
proc set_max_delay {args} { exception set_max_delay $args }
proc set_false_path {args} { exception set_false_path $args }
proc unknown {args} {
  puts "assembly_sdc: FAIL $::effective has a command that is not carried: [lindex $args 0]"
  exit 1
}

source $effective
puts "assembly_sdc: read $effective, [dict size $clocks] clocks, [llength $delays] port delays"

# Mean clock arrival by corner
set arrivals [dict create]
foreach entry $arrival_files {
  lassign [split $entry =] corner file
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line clock value
    dict set arrivals $corner $clock [format %.1f $value]
  }
  close $channel
}

# Every port, from the drivers and loads, which name each input and output
set inputs [lsort -dictionary [dict keys $drivers]]
set outputs [lsort -dictionary [dict keys $loads]]

# Write ports as bus patterns where a whole bus shares one constraint
proc buses {ports} {
  set widths [dict create]
  foreach port [concat $::inputs $::outputs] {
    if {[regexp {^(.*)\[\d+\]$} $port -> base]} {
      dict incr widths $base
    }
  }
  set counts [dict create]
  foreach port $ports {
    if {[regexp {^(.*)\[\d+\]$} $port -> base]} {
      dict incr counts $base
    }
  }
  set written {}
  foreach port $ports {
    if {[regexp {^(.*)\[\d+\]$} $port -> base] && [dict get $counts $base] == [dict get $widths $base]} {
      if {"$base\[*\]" ni $written} {
        lappend written "$base\[*\]"
      }
    } else {
      lappend written $port
    }
  }
  return "\[get_ports {[join $written]}\]"
}
proc number {value} {
  return [expr {$value == round($value) ? int(round($value)) : $value}]
}

# Group the budgets by direction, clock, side and value
set budgets [dict create]
foreach delay $delays {
  lassign $delay direction port clock side value referenced
  dict lappend budgets [list $direction $clock $side [number $value] $referenced] $port
}

set channel [open $output w]
puts $channel "# Sheffield-XTR constraints for chip assembly, mode $mode"
puts $channel "# Generated by make views (flow/views/assembly_sdc.tcl) from the timing of the routed block; do not edit."
puts $channel "# Times are in ps and loads in fF."
puts $channel ""
puts $channel "# Corner, one of [dict keys $arrivals], from xtr_corner where the reader sets it"
puts $channel "if {!\[info exists xtr_corner\]} {"
puts $channel "  set xtr_corner [lindex [dict keys $arrivals] 0]"
puts $channel "}"
puts $channel ""
puts $channel "# Mean clock arrival at the registers of the routed block, from the clock port, in ps"
puts $channel "set xtr_arrival \[dict create \\"
dict for {corner values} $arrivals {
  puts $channel "  $corner {$values} \\"
}
puts $channel "\]"
puts $channel "if {!\[dict exists \$xtr_arrival \$xtr_corner\]} {"
puts $channel "  error \"xtr: mode $mode has no clock arrivals for corner \$xtr_corner\""
puts $channel "}"

# Clocks
dict for {clock settings} $clocks {
  puts $channel ""
  puts $channel "# $clock"
  puts $channel "create_clock -name $clock -period [number [dict get $settings period]] \[get_ports [dict get $settings source]\]"
  puts $channel "set_clock_uncertainty -setup [number [dict get $settings setup]] \[get_clocks $clock\]"
  puts $channel "set_clock_uncertainty -hold [number [dict get $settings hold]] \[get_clocks $clock\]"
}

# Port budgets, and the resets, whose delays count from the clock edge itself
puts $channel ""
puts $channel "# Port budgets against the mean clock arrival"
set unreferenced {}
foreach key [lsort [dict keys $budgets]] {
  lassign $key direction clock side value referenced
  set ports [lsort -dictionary [dict get $budgets $key]]
  if {!$referenced} {
    lappend unreferenced $key
    continue
  }
  set offset "\[dict get \$xtr_arrival \$xtr_corner $clock\]"
  set written [expr {$value == 0 ? $offset : "\[expr {$value + $offset}\]"}]
  puts $channel "set_${direction}_delay -clock $clock -$side $written [buses $ports]"
}

# Drivers and loads
puts $channel ""
puts $channel "# Drivers and loads"
set groups [dict create]
dict for {port driver} $drivers {
  dict lappend groups $driver $port
}
dict for {driver ports} $groups {
  set written [expr {[llength $ports] == [llength $inputs] ? "\[all_inputs\]" : [buses $ports]}]
  puts $channel "set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] $written"
}
set groups [dict create]
dict for {port load} $loads {
  dict lappend groups [number $load] $port
}
dict for {load ports} $groups {
  set written [expr {[llength $ports] == [llength $outputs] ? "\[all_outputs\]" : [buses $ports]}]
  puts $channel "set_load $load $written"
}

# Test controls
if {[dict size $cases]} {
  puts $channel ""
  puts $channel "# Test controls held in this mode"
  set groups [dict create]
  dict for {port value} $cases {
    dict lappend groups $value $port
  }
  dict for {value ports} $groups {
    puts $channel "set_case_analysis $value [buses [lsort -dictionary $ports]]"
  }
}

# Asynchronous inputs: their delays count from the clock edge, and exceptions from the ports bound them
if {[llength $unreferenced] || [llength $port_exceptions]} {
  puts $channel ""
  puts $channel "# Asynchronous resets. The block releases them through synchronizers, so they are bounded from the"
  puts $channel "# port and have no hold check."
  foreach key $unreferenced {
    lassign $key direction clock side value referenced
    puts $channel "set_${direction}_delay -clock $clock -$side $value [buses [dict get $budgets $key]]"
  }
  foreach exception $port_exceptions {
    lassign $exception command flags ports rest
    set words [lsearch -all -inline -not -exact $flags -from]
    puts $channel "$command [join [concat $words [list -from [buses [lsort -dictionary $ports]]] [lmap word $rest { number $word }]]]"
  }
}

# Say what is left out
puts $channel ""
puts $channel "# Left out: the clock propagation, derates, bounds between clocks and clock gate enables of the block's"
puts $channel "# own timing, which the Liberty model holds or which lie inside the block"
puts $channel "# ([join [lmap {command count} $left_out { string cat "$count $command" }] {, }])."
close $channel
puts "assembly_sdc: wrote $output"

# Port table: clock, budgets, driver and load of every port
set channel [open $port_table w]
puts $channel "# port direction role clock input_max input_min output_max output_min driver load case"
set reset_ports [concat {*}[lmap exception $port_exceptions { lindex $exception 2 }]]
foreach port [concat $inputs $outputs] {
  set direction [expr {$port in $inputs ? "input" : "output"}]
  set clock -
  set role data
  set values [dict create input_max - input_min - output_max - output_min -]
  foreach delay $delays {
    lassign $delay kind name delay_clock side value
    if {$name eq $port} {
      set clock $delay_clock
      dict set values ${kind}_$side [number $value]
    }
  }
  dict for {clock_name settings} $clocks {
    if {$port in [dict get $settings source]} {
      set clock $clock_name
      set role clock
    }
  }
  if {$port in $reset_ports} {
    set role reset
  } elseif {[dict exists $cases $port]} {
    set role test
  }
  set driver [expr {[dict exists $drivers $port] ? [lindex [dict get $drivers $port] 0] : "-"}]
  set load [expr {[dict exists $loads $port] ? [number [dict get $loads $port]] : "-"}]
  set case [expr {[dict exists $cases $port] ? [dict get $cases $port] : "-"}]
  puts $channel [join [list $port $direction $role $clock {*}[dict values $values] $driver $load $case]]
}
close $channel
puts "assembly_sdc: wrote $port_table, [llength $inputs] inputs and [llength $outputs] outputs"
