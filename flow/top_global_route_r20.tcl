# ============================================================================
# top_global_route_r20.tcl: top global routes, repair on routed estimates, release 2.0
# ============================================================================

source [file join [file dirname [info script]] top_corners_r20.tcl]
open_corners 7_cts {estimate_parasitics -placement}
routing_layers
file mkdir $results/reports

# ------------------------------------------------------------ route
global_route -verbose
read_constraints {estimate_parasitics -global_routing}
corner_summary 8_groute_first

# ------------------------------------------------------------ balance on routes
# Routed clock wires move the lanes' mean by about 20 ps against the
# placement estimate, so the trees that fell early are delayed again
set balance_parasitics {estimate_parasitics -global_routing}
set delay_pass 2
delay_trees
detailed_placement
global_route -verbose
read_constraints {estimate_parasitics -global_routing}
balance_report $results/reports/8_groute_tree_balance.txt

# ------------------------------------------------------------ repair
# Design repair ran at placement and after the tree. Run again on global
# routes it buffers every net that crosses a lane against its neighbours'
# crosstalk, which no limit asks for: 21,451 buffers on the first try.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin

# Repair moves cells, so the top is routed afresh and the overflow reported
# is that of the routes kept
detailed_placement
check_placement -verbose
global_route -congestion_report_file $results/reports/8_groute_congestion.rpt -verbose

# ------------------------------------------------------------ views
read_constraints {estimate_parasitics -global_routing}
stage_reports 8_groute
balance_report $results/reports/8_groute_balance.txt
save_stage 8_groute
