# antennas by metal bridges only, so that the ECO's detailed route adds no diode cell (laypnr's own option,
# not OpenROAD's)
set eco_route_antenna_options {-bridge_antennas}
