# Global routing capacity by layer
# The first detailed routing pass of the lane left 11,243 markers, 62% of them
# on M2 and 21% on M3, and took four passes and two hours. We keep more of
# those two layers free for pin access.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.25
