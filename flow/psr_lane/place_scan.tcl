# psr_lane scan chains
# Four chains of about 600 flops, all on core_clk, stitched in 5 um bands.
source flow/lib/scan.tcl
scan_stitch 4 5.0 BUFx2_ASAP7_75t_L
