# ============================================================================
# top_detail_route_r20.tcl: top detailed routes, fill, database and netlist, release 2.0
# ============================================================================

source [file join [file dirname [info script]] top_corners_r20.tcl]
open_corners 8_groute {estimate_parasitics -global_routing}
routing_layers
file mkdir $results/reports

# ------------------------------------------------------------ route
detailed_route -output_drc $results/reports/9_route_drc.rpt -verbose 1

# ------------------------------------------------------------ fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------ router checks
# The route is checked again with the fillers in place
set drc_report $results/reports/9_route_drc_final.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
    error "the router's check wrote no report"
}
set channel [open $drc_report]
set drc_count [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "Router violations after fill: $drc_count"

# ------------------------------------------------------------ outputs
# Written before extraction, which would drop the router's patches
save_stage 9_route
write_def $results/9_route.def
write_verilog $results/9_route.v

# ------------------------------------------------------------ routed timing
read_constraints [list routed_parasitics $results/reports/9_route.spef]
stage_reports 9_route
balance_report $results/reports/9_route_balance.txt
if {$drc_count > 0} {
    error "$drc_count router violations in the routed top"
}
