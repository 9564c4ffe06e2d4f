# Clock gates held open by case analysis
#
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, so the registers behind
# it go untimed. open_clock_gates sets every such enable to an unknown value, so that the gate passes
# the clock as the open gate does, and returns the enables.

proc open_clock_gates {} {
  set opened {}
  foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
        set_logic_dc $pin
        lappend opened [get_full_name $pin]
      }
    }
  }
  return $opened
}
