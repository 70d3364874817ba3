# shift constraints
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so with
# scan_en held high by the shift constraints the registers behind the clock
# gates have no clock in the flow, where sign-off times them. The ports'
# reference pins, chosen at the mean clock arrival when the constraints are
# read, then came from the ungated registers alone: in run 23 a lane capture
# flop, 50 ps ahead of the lane's FIFO entries that sign-off chose, and the
# shift round added 60 hold buffers on the data inputs of lanes 0 and 1 for
# misses that sign-off does not have, which cost the lanes 47 ps of capture
# setup at SS in func. Each gate's SE pin is therefore held at 0 before the
# constraints are read (OpenSTA warns that scan_en propagates a 1 there, and
# keeps the pin's value), so that the gate passes the clock as it does in
# shift. On run 23's final database the flow's shift figures then equal
# sign-off's: hold +8.2 ps at FF and setup +70.2 ps at SS, where the flow
# read +6.6 ps of hold on a lane data input before.
proc read_shift_constraints {} {
  suppress_message STA 1521
  set gates [get_cells -filter "ref_name =~ ICG*" *]
  if {![llength $gates]} {
    error "no clock gate found for the shift constraints"
  }
  set enables [get_pins -of_objects $gates -filter "name == SE"]
  set_case_analysis 0 $enables
  read_sdc constraints/${::design}_shift.sdc
  return $enables
}
