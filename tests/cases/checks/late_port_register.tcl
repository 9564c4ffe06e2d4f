# Port register clocked late, for a port skew run that must fail

# Find the register that captures emu_step
set path [lindex [find_timing_paths -from [get_ports emu_step] -path_delay max] 0]
set register [get_cells -of_objects [get_property $path endpoint]]
set clock_pin [get_pins -of_objects $register -filter "is_clock"]

# Delay its clock by 200 ps on the last wire
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 200
puts "port_skew: edit: [get_full_name $clock_pin] clocked 200 ps late"
