# time every step as sign-off will, with its factors on the derates of the constraints
set_signoff_aim
