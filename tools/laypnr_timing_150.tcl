# laypnr's timing settings for the 150 MHz speed grade, sourced after the constraints in place of
# tools/laypnr_timing.tcl; they read as the sign-off timer reads (runs/timer-correlation.rst)
# the aim stays on for its layout parts
set_signoff_aim
# no crosstalk terms, which the sign-off timer does not model
set_signoff_aim -coupling 1
# no factor on late data over the constraints' derates; given after -coupling 1, which sets it to 0.94
set_signoff_aim -share 1.0
# early data as the tables and derates give them
set_signoff_aim -early 1.0
# no added delay for gates whose other inputs switch with them
set_signoff_aim -stacks 0
