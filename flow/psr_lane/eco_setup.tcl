# psr_lane setup on the routed wires
# The detailed route took 32 ps from the range compare into hit[45], from
# +24.1 ps at global route to -8.2 ps extracted. Vt swaps close it on the
# extracted wires. A swap keeps the cell's outline and pins, so every wire
# stays as routed. Resizing up reached the same slack, but the round's router
# left M2 spacing markers around the wider cells after 20 iterations.
set copy $::env(RESULTS_DIR)/6_1_vt_swaps
write_db $copy.odb
write_sdc -no_timestamp $copy.sdc
set ::env(VT_SWAP_DATABASE) $copy.odb
set ::env(VT_SWAP_SDC) $copy.sdc
set ::env(VT_SWAP_SPEF) $::env(RESULTS_DIR)/${output}_start.spef
set ::env(VT_SWAP_MARGIN) 10
set report [exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  flow/eco/eco_vt_swaps.tcl 2>@ stderr]

# The swaps are made outside the round's incremental global route, whose end
# drops the wires of every net at a cell changed within it.
global_route -end_incremental
set swaps 0
foreach line [split $report \n] {
  if { [regexp {^vt_swap: (.*)$} $line -> swap] } {
    lassign $swap name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    incr swaps
  }
}
global_route -start_incremental
puts "eco: $swaps Vt swaps for setup"
file delete $copy.odb $copy.sdc
