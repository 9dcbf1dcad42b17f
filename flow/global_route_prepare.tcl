# Global route capacity: the platform keeps a quarter of every layer back. At 17% use that left a
# few edges over full where the pass-through registers meet the lane groups' read muxes, so the
# lower layers keep back less, and the router gets more rounds to clear single edges.
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5-M7 0.25
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 100 -congestion_report_iter_step 20 -verbose"
