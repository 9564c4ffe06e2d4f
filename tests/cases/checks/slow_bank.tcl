# Slow address wire into bank 5, for a bank slack run that must fail

# Find the first address pin of bank 5
foreach cell [get_cells -filter "ref_name == fakeram_256x64"] {
  if {[regexp {g_bank\\?\[5\\?\]} [get_full_name $cell]]} {
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $candidate lib_pin_name] eq "addr_in\[0\]"} {
        set pin $candidate
      }
    }
  }
}

# Give its last wire 1.2 ns
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $pin 1200
puts "bank_slack: edit: [get_full_name $pin] given a 1200 ps wire"
