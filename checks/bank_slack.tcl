# Setup slack per bank on the request and return paths

set check bank_slack
source checks/timing_setup.tcl

# Find the bank SRAMs by master
set banks [dict create]
foreach cell [get_cells -filter "ref_name == fakeram_256x64"] {
  if {[regexp {g_bank\\?\[(\d+)\\?\]} [get_full_name $cell] -> bank]} {
    dict set banks $bank $cell
  }
}
for {set bank 0} {$bank < 16} {incr bank} {
  if {![dict exists $banks $bank]} {
    puts "bank_slack: FAIL no SRAM found for bank $bank"
    exit 1
  }
}

# Request paths end at the SRAM inputs (E2 to E3), return paths leave its outputs (E3 to E4).
puts "bank_slack: worst setup slack in ps at $corner"
puts [format "bank_slack: %4s %9s %9s  %s" bank request return "worst request path, worst return endpoint"]
set failed 0
set request_slacks {}
set return_slacks {}
for {set bank 0} {$bank < 16} {incr bank} {
  set cell [dict get $banks $bank]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]

  # A path object lives only until the next search, so its figures are read at once.
  set request [lindex [find_timing_paths -to $inputs -path_delay max] 0]
  if {$request eq ""} {
    puts "bank_slack: FAIL bank $bank has no timed request path"
    incr failed
    continue
  }
  set request_slack [get_property $request slack]
  set request_start [get_full_name [get_property $request startpoint]]
  set request_end [get_full_name [get_property $request endpoint]]
  set return [lindex [find_timing_paths -through $outputs -path_delay max] 0]
  if {$return eq ""} {
    puts "bank_slack: FAIL bank $bank has no timed return path"
    incr failed
    continue
  }
  set return_slack [get_property $return slack]
  set return_end [get_full_name [get_property $return endpoint]]
  lappend request_slacks $request_slack
  lappend return_slacks $return_slack
  puts [format "bank_slack: %4d %9.1f %9.1f  %s to %s, %s" $bank $request_slack $return_slack \
    $request_start $request_end $return_end]
  if {$request_slack < 0 || $return_slack < 0} {
    puts "bank_slack: FAIL bank $bank misses setup"
    incr failed
  }
}

if {[llength $request_slacks]} {
  puts [format "bank_slack: figure: request %.1f to %.1f ps, return %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$request_slacks] [tcl::mathfunc::max {*}$request_slacks] \
    [tcl::mathfunc::min {*}$return_slacks] [tcl::mathfunc::max {*}$return_slacks]]
}
if {$failed} {
  exit 1
}
puts "bank_slack: passed at $corner"
