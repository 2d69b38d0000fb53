# psr_lane macro check
source flow/lib/macros.tcl
check_macros 2.16
