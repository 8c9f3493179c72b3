# ============================================================================
# exception_pins.tcl: pins that the shift-mode hold exception names
# ============================================================================

# The routed top with the lanes' views and the shift constraints, read as
# the timer reads them, and the exception's collections written a pin a line
source [file join [file dirname [info script]] open.tcl]
read_kit FF
read_db $results/9_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)

set pins [concat $deselected_d $lane_bus]
if {[llength $pins] == 0} {
    error "the shift-mode exception names no pin"
}
set channel [open $::env(EXCEPTION_PINS).tmp w]
foreach pin $pins {
    puts $channel [get_full_name $pin]
}
close $channel
file rename -force $::env(EXCEPTION_PINS).tmp $::env(EXCEPTION_PINS)
puts "Exception pins: [llength $deselected_d] scan-flop D inputs, [llength $lane_bus] lane bus pins"
