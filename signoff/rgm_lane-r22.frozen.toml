# ============================================================================
# rgm_lane-r22.frozen.toml: release 2.2 keeps the release 2.1 lane
# ============================================================================

[frozen]
start  = "$build/rgm_lane/9_route.def"
keep   = ["ports", "netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 2.2 changes the top alone, so the routed release 2.1 lane is its lane"
