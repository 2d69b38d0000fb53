# psr_top: lane 1's clock branch on SLVT
# Flat timing of the release 1.1 top with its four lanes read 595.6 ps of
# clock insertion at SS, against the specification's 595 ps. The latest
# registers are lane 1's range entries: the lanes' latest arrivals were
# 584.2, 595.6, 586.2 and 591.9 ps, since the tree's balance left lane 1's
# registers 6.5 ps behind lane 2's, and the lane's gated entry trees end
# about 45 ps after its mean. The buffer that drives u_lane1/core_clk goes
# from LVT to SLVT: the same outline, pins and wires, a shorter delay. The
# whole lane moves earlier, so its inside is unchanged, and the paths between
# lane 1 and the top keep the port budgets that the top's repair checks below.
# The swap is made outside the round's incremental global route, whose end
# drops the wires of every net at a cell changed within it.
set lane_clock_buffer lane_clock_1
set inst [$block findInst $lane_clock_buffer]
if { $inst == "NULL" } {
  error "eco: no $lane_clock_buffer in the database"
}
set old_master [[$inst getMaster] getName]
if { $old_master ne "BUFx12_ASAP7_75t_L" } {
  error "eco: $lane_clock_buffer is $old_master, not BUFx12_ASAP7_75t_L"
}
set drives_lane 0
foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
  if { [[$iterm getInst] getName] eq "u_lane1" && [[$iterm getMTerm] getName] eq "core_clk" } {
    set drives_lane 1
  }
}
if { !$drives_lane } {
  error "eco: $lane_clock_buffer does not drive u_lane1/core_clk"
}
global_route -end_incremental
$inst swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
global_route -start_incremental
puts "eco: $lane_clock_buffer from $old_master to BUFx12_ASAP7_75t_SL"
