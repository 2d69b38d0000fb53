# psr_lane clock tree setup
source flow/lib/clock_tree.tcl

# SRAM clock pins
# The tree builder would give the 12 SRAMs a macro tree of their own and
# balance it apart from the registers. We take their pins off and hang them on
# the register tree afterwards.
detach_macro_clocks fakeram_256x64 clk

# Clock wires on M5 (CLOCK_WIRE_LAYER), whose resistance is about a third of the platform's
# default clock estimate
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
