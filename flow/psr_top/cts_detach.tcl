# psr_top clock tree setup
source flow/lib/clock_tree.tcl
source flow/psr_top/cts_trunk.tcl

# Lane and SRAM clock pins
# The tree builder would put the four lanes and the four neighbor SRAMs on a
# macro tree of their own and balance it apart from the registers. We take
# their pins off and clock them ourselves once the register tree stands.
detach_macro_clocks psr_lane core_clk
set ::detached_lane_clocks $::detached_macro_clocks
detach_macro_clocks fakeram7_256x32 clk

# Trunk
# The tree builder's own tree spread the top's registers over 210 ps along
# the 944 um band. We build a balanced trunk of 16 taps along the band's
# middle and let the tree builder make only the trees below the taps and the
# clock gates, and the small cfg_clk tree at the west end.
build_trunk 4 2 90
set clock_nets [concat $::trunk_taps [list [[[ord::get_db_block] findBTerm cfg_clk] getNet]]]
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join [lmap net $clock_nets { $net getName }] " "]]

# Clock wires on M5 (CLOCK_WIRE_LAYER), whose resistance is about a third of the platform's
# default clock estimate
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
