# Global routing capacity by layer
# As in the lane, M2 and M3 are kept freer for pin access. Over the lanes
# only M7 is open to the top's signals, since the lanes' abstracts block M1
# to M6.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# Slew margin of the repair on global route parasitics
# With no margin, that repair left 28 pins up to 76 ps over the 320 ps slew
# limit once the wires were extracted. With 25% it left one, a 203 um net
# into lane 3 whose driver read 239 ps on global route parasitics and 352 ps
# extracted, 47% more. A 40% margin repairs to 192 ps, which such a net
# brings to 282 ps. It is set here, not in route.mk, since config.mk
# includes route.mk in every stage and the margin would then also reach
# placement's repair.
set ::env(SLEW_MARGIN) 40
