# ============================================================================
# clock_tree.tcl: clk_core tree, repair at both corners, legalization
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
read_corners
read_db $results/6_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------ port buffers
# Every switching port gets a buffer of its own, which sign-off requires.
# Repair after the tree then sizes them with their paths. A level that sets
# place_port_buffer has had its ports buffered at placement.
if {![info exists place_port_buffer]} {
    buffer_ports -buffer_cell $port_buffer
    detailed_placement
}

# ------------------------------------------------------------ tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
estimate_parasitics -placement
detailed_placement

# ------------------------------------------------------------ port budgets
# From here on the SDC's port delays count from the tree's mean arrival
read_constraints {estimate_parasitics -placement}
time_copies
corner_summary 7_cts_tree

# ------------------------------------------------------------ repair
repair_design
repair_timing -setup -setup_margin $setup_margin
part_copies
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------ views
estimate_parasitics -placement
stage_reports 7_cts
part_copies
save_stage 7_cts
