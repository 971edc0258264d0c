# ==========================================================================
# grt_layers.tcl -- rru_top global routing capacity (PRE_GLOBAL_ROUTE_TCL)
# ==========================================================================
# The platform keeps 25% of every layer back from the global router. At the
# top the only crowded place is the ordering window between slices 3 and 4,
# whose 32-entry compare wires every query to every entry: with 25% held
# back, run s7 overflowed there (1,701 on M2, M4 and M6, all between x = 300
# and 400 um) and did not converge in 30 extra iterations, while the whole
# top used 19% of its resources. With 10% held back the same database routed
# globally without overflow in under a minute. Set before global routing
# only, so that placement keeps the platform's estimate.
set adjustment [expr {[info exists ::env(RRU_GRT_ADJUSTMENT)] ? $::env(RRU_GRT_ADJUSTMENT) : 0.10}]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $adjustment
utl::report "grt: layer adjustment $adjustment on $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
