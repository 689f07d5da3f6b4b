# laypnr repair on extracted wires after detailed routing

# Repair hold, and setup if it slips, on extracted parasitics. Each round
# routes and extracts again, and a round that loses is undone.
repair_routed_timing -setup_margin $route(setup_margin) -hold_margin $route(hold_margin) \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
