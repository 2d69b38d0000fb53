# psr_lane hold on the routed wires
# Flat timing at the top reads hold inside the lane 4 to 6 ps worse than the
# lane alone, so the clock tree stage repairs hold to 15 ps. On the routed
# wires of release 1.2, the command register's data into the SRAMs' write
# pins (the register is clocked one stage nearer the root) fell to +4.9 ps
# at FF. The round repairs hold again to 10 ps on the extracted wires, before
# the setup swaps, which then see the new buffers. A trial round on that
# database inserted 4 buffers and ended at +8.3 ps at FF (runs/psr_lane_12.rst).
repair_timing -hold -hold_margin 10 -verbose
