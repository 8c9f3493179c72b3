# ============================================================================
# global_route.tcl: global routes, repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
open_corners 7_cts {estimate_parasitics -placement}
routing_layers
file mkdir $results/reports

# ------------------------------------------------------------ route
pin_access
global_route -verbose
read_constraints {estimate_parasitics -global_routing}
time_copies
corner_summary 8_groute_first

# ------------------------------------------------------------ repair
repair_design
repair_timing -setup -setup_margin $setup_margin
part_copies
repair_timing -hold -hold_margin $route_hold_margin

# The lane routes globally in under a second, so it is routed afresh after
# repair, and the overflow reported is that of the routes kept.
detailed_placement
check_placement -verbose
global_route -congestion_report_file $results/reports/8_groute_congestion.rpt -verbose

# ------------------------------------------------------------ views
read_constraints {estimate_parasitics -global_routing}
time_copies
stage_reports 8_groute
part_copies
save_stage 8_groute
