# laypnr's timing settings for the 150 MHz speed grade, sourced after the constraints in place of
# tools/timing_aim.tcl, so that its slacks read as the sign-off timer's (runs/timer-correlation.rst).
# Each set_signoff_aim replaces the last one whole, so all options go in one call.
#   -coupling 1  no crosstalk terms, which the sign-off timer does not model
#   -share 1.0   no factor on late data over the constraints' derates; -coupling 1 alone sets 0.94
#   -early 1.0   early data as the tables and derates give them
#   -stacks 0    no added delay for gates whose other inputs switch with them
set_signoff_aim -coupling 1 -share 1.0 -early 1.0 -stacks 0
