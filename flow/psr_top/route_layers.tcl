# Global routing capacity by layer
# As in the lane, M2 and M3 are kept freer for pin access. Over the lanes
# only M7 is open to the top's signals, since the lanes' abstracts block M1
# to M6.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
