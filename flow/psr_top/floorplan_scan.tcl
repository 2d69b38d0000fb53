# psr_top scan flops
source flow/lib/scan.tcl
scan_swap scan_en
