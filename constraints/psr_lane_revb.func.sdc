# psr_lane functional mode, revision B (ps, fF)

# Revision A
# We find revision A's file by this file's own path, so that every reader
# gets the same one whatever its working folder.
source [file join [file dirname [info script]] psr_lane.func.sdc]

# Lookup from the top
# The top allows its own lookup ports 472 ps. Its port buffer and the wire
# down the strip to our north edge take about 73 ps more, so 545 ps of the
# cycle is spent before our pins. The -max replaces revision A's on the same
# clock and reference pin ($outside), and the -min 0 stays.
set_input_delay {*}$outside -max 545 [get_ports lookup_*]
