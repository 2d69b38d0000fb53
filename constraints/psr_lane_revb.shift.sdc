# psr_lane scan shift mode, revision B (ps, fF)

# Revision A
# We find revision A's file by this file's own path, so that every reader
# gets the same one whatever its working folder.
source [file join [file dirname [info script]] psr_lane.shift.sdc]

# Lookup from the top
# The lookup ports keep revision B's functional budget of 545 ps, which is
# far inside the shift cycle.
set_input_delay {*}$outside -max 545 [get_ports lookup_*]
