# Routing resources for global route

# Run 8's detailed routing spent most of its 3.5 hours on M2 end-of-line and
# M3 spacing violations around the cell pins. Global route leaves more of M2
# and M3 free for pin access and the router's repairs, and takes the
# difference from M4 to M7, where run 10 used under half the tracks.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
