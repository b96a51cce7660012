source $::env(DFS_SCRIPTS)/global_route_pre.tcl

# The north strip east of the classifier takes the east histogram links, the
# report logic and the east event ports in 10 um, and overflowed there with a
# quarter of every layer held back. M4 to M7 keep a tenth; M2 and M3 keep a
# quarter for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10
