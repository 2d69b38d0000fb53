# Vt swaps for setup, chosen in a session of its own
# The resizer drops the wires of every net at a cell that it swaps, so it
# works here on a copy of the round's database and only reports its swaps.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VT_SWAP_DATABASE)
read_sdc $::env(VT_SWAP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(VT_SWAP_SPEF)
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Without the incremental global route, the first swap crashes in its
# callback (grt::GlobalRouter::addDirtyNet).
global_route -start_incremental
repair_timing -setup -setup_margin $::env(VT_SWAP_MARGIN) -sequence "vt_swap" -verbose
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ne [dict get $masters [$inst getName]] } {
    puts "vt_swap: [list [$inst getName] $master]"
  }
}
