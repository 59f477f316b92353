# Stepping A's resolved partition constraints, functional mode, slow
# corner, with both input delays of tap_valid left out, so that the port is
# no longer timed
/^set_input_delay .*\[get_ports {tap_valid}\]$/d
