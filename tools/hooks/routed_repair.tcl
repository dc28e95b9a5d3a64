# Repair of the routed layout on extracted wires: each round extracts, repairs setup, hold and limits, routes the
# changed nets and extracts again, and a round that made timing worse is taken back. The caller sets the corners, the
# constraints and ROUTED_REPAIR_HOLD_MARGIN (in the SDC's time unit).
repair_routed_timing -rounds 3 -hold_margin $::env(ROUTED_REPAIR_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
