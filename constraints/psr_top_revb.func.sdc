# psr_top functional mode, revision B (ps, fF)

# Revision A
# We find revision A's file by this file's own path, so that every reader
# gets the same one whatever its working folder.
source [file join [file dirname [info script]] psr_top.func.sdc]

# Lookup and result ports
# Revision B gives the chip half of the 943 ps cycle outside these ports,
# 472 ps in place of 377. Each -max replaces revision A's on the same clock
# and reference pin ($core_outside), and the -min 0 stays.
set_input_delay {*}$core_outside -max 472 [get_ports lookup*]
set_output_delay {*}$core_outside -max 472 [get_ports result*]
