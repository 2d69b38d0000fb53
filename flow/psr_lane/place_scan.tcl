# psr_lane scan chains
# The lane has one clock, so its four chains are cut by location alone.
source flow/lib/scan.tcl
scan_stitch 4 5.0 BUFx2_ASAP7_75t_L
