# laypnr repairs setup and hold on extracted wires, routes its changes and
# extracts again, and undoes a round that does not pay.
repair_routed_timing -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER]
