# psr_top scan shift mode, revision B (ps, fF)

# Revision A
# We find revision A's file by this file's own path, so that every reader
# gets the same one whatever its working folder.
source [file join [file dirname [info script]] psr_top.shift.sdc]

# Lookup and result ports
# They keep revision B's functional budgets of 472 ps, which are far inside
# the shift cycle.
set_input_delay {*}$core_outside -max 472 [get_ports lookup*]
set_output_delay {*}$core_outside -max 472 [get_ports result*]
