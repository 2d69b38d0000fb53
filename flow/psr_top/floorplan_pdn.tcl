# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top
# M1 and M2 rails serve the top's rows, M5 and M6 straps the band and the
# strip, M7 straps run over everything and meet the lanes' M6 straps, and M8
# and M9 form the mesh that the bumps feed. The M5 and M6 straps stand twice
# as close as in the lane, because the FIFO words and port registers at the
# west end of the band are the densest logic of the top.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing, so both
# connections name their cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes
# A lane's supply pins are its M6 straps, which the top's M7 straps cross.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells psr_lane -grid_over_boundary
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}

# Neighbor SRAMs
# Their supply pins are M4 bars across the macro, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
