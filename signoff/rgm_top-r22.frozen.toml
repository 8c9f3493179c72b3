# ============================================================================
# rgm_top-r22.frozen.toml: what the release 2.2 metal-only change keeps
# ============================================================================

# Release 2.2 rewires spare cells of the routed release 2.1 top and adds,
# removes and moves no cell, so every cell, fill included, keeps its place.
[frozen]
start  = "$build/rgm_top/9_route.def"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only change on the routed release 2.1 top: spare cells of its islands take the mended logic of the sequencer's buffer tags"
