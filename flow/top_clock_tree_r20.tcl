# ============================================================================
# top_clock_tree_r20.tcl: release 2.0 top clock trees with memory gates
# ============================================================================

source [file join [file dirname [info script]] top_corners_r20.tcl]
read_corners
read_db $results/6_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------ clock pins on track
# The floorplan puts clk_core at the exact middle of the west edge, which can
# lie between M4 tracks. Each clock pin moves to the nearest track.
foreach port {clk_core clk_fh clk_scan} {
    set bterm [$block findBTerm $port]
    foreach pin_shape [$bterm getBPins] {
        foreach box [$pin_shape getBoxes] {
            set layer  [$box getTechLayer]
            set grid   [$block findTrackGrid $layer]
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set tracks [$grid getGridY]
                set centre $centre_y
            } else {
                set tracks [$grid getGridX]
                set centre $centre_x
            }
            set nearest [lindex $tracks 0]
            foreach track $tracks {
                if {abs($track - $centre) < abs($nearest - $centre)} {
                    set nearest $track
                }
            }
            if {$nearest == $centre} {
                continue
            }
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre_y $nearest
            } else {
                set centre_x $nearest
            }
            place_pin -pin_name $port -layer [$layer getName] \
                -location [list [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]] \
                -pin_size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
            puts "$port pin moved by [expr {double($nearest - $centre) / $dbu}] um onto the [$layer getName] tracks"
        }
    }
}

# ------------------------------------------------------------ memory gates
# Each memory's gate stands beside the macro's clock pin, just outside the
# macro, so that the gated net stays a stub and the gate's enable arrives
# where the macro's own enable does
set gate_offset 1.0
foreach entry [memory_gates] {
    lassign $entry gate pin
    lassign [pin_location $pin] pin_x pin_y
    set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    set centre_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set side [expr {$pin_x < $centre_x ? -1 : 1}]
    set edge [expr {double($side < 0 ? [$box xMin] : [$box xMax]) / $dbu}]
    set inst [$block findInst [get_full_name $gate]]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set x [expr {$side < 0 ? $edge - $gate_offset - $width : $edge + $gate_offset}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $inst setPlacementStatus PLACED
}
puts "[llength [memory_gates]] memory gates placed at their macros"

# ------------------------------------------------------------ port buffers
buffer_ports -buffer_cell $port_buffer

# buffer_ports leaves out the clock inputs and the inputs under case
# analysis, such as the top chains' scan inputs, which need a buffer all the
# same. A clock input gets a clock buffer ahead of its root mux.
set clock_ports {clk_core clk_fh clk_scan}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set cell [expr {[$bterm getName] in $clock_ports ? $clock_root_buffer : $port_buffer}]
    if {[info exists port_buffer_cells] && [dict exists $port_buffer_cells [$bterm getName]]} {
        set cell [dict get $port_buffer_cells [$bterm getName]]
    }
    insert_buffer -buffer_cell $cell -net [$net getName] \
        -buffer_name port_buffer_[regsub -all {\W} [$bterm getName] _] -net_name port_net_[regsub -all {\W} [$bterm getName] _]
    puts "[$bterm getName]: buffer added"
}
detailed_placement

# ------------------------------------------------------------ lanes on a tree of their own
# The tree builder balances the top's registers against the lanes' clock
# pins plus a latency of its own choosing, which left the registers about
# 100 ps after the lanes' registers. The lanes' clock pins therefore get a
# net and a tree of their own, and every other tree is delayed at its root
# to the lanes' mean register arrival.
set lane_pins [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == $lane_master"] -filter "name == clk_core"] {get_full_name $pin}]
set core_root [[[$block findITerm [lindex $lane_pins 0]] getNet] getName]
set root_location [pin_location [get_pins [net_driver $core_root]]]
insert_buffer -buffer_cell $clock_root_buffer -load_pins $lane_pins \
    -location $root_location -buffer_name lane_clock_root -net_name lane_clock
set lane_net [[[$block findITerm [lindex $lane_pins 0]] getNet] getName]

# The divider gates stand at the root, so that neither divided clock starts
# with a long wire. Placed by the enables' logic, the clk_div4 gate sat far
# from the root, and repair drove its clock with a chain of three buffers.
foreach pin [divider_gate_pins] {
    set inst [[$block findITerm $pin] getInst]
    $inst setLocation [expr {round([lindex $root_location 0] * $dbu)}] [expr {round([lindex $root_location 1] * $dbu)}]
    $inst setPlacementStatus PLACED
}

# The divider gates leave the register tree too, so that the divided trees
# can be delayed apart from the clk_core registers
set gate_pins [divider_gate_pins]
insert_buffer -buffer_cell $clock_root_buffer -load_pins $gate_pins \
    -location $root_location -buffer_name divider_clock_root -net_name divider_clock

# The tree builder would put the clk_core memories on the lanes' macro tree
# and clock them about a lane's internal latency early. They get a tree of
# their own instead, delayed at its root like the others.
set memory_pins [memory_tree_pins]
insert_buffer -buffer_cell $clock_root_buffer -load_pins $memory_pins \
    -location $root_location -buffer_name memory_clock_root -net_name memory_clock
set memory_net [[[$block findITerm [lindex $memory_pins 0]] getNet] getName]

# The top's clk_core registers take the rest of the root net, so that the
# root mux drives four root buffers and the tree builder leaves it alone
set register_pins [lsearch -all -inline -not -regexp [net_loads $core_root] {^(lane|divider|memory)_clock_root}]
insert_buffer -buffer_cell $clock_root_buffer -load_pins $register_pins \
    -location $root_location -buffer_name register_clock_root -net_name register_clock
set register_net [[[$block findITerm [lindex $register_pins 0]] getNet] getName]

set roots [dict create clk_core $register_net memory $memory_net]
foreach clock {clk_fh clk_div2 clk_div4} {
    dict set roots $clock [clock_root_net $clock]
}

# ------------------------------------------------------------ trees
set_wire_rc -clock -layer $clock_wire_layer
# A release may give the tree builder more options (clock_tree_options)
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -clk_nets [concat $lane_net [dict values $roots]] {*}[expr {[info exists clock_tree_options] ? $clock_tree_options : {}}]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
file mkdir $results/reports
balance_report $results/reports/7_cts_tree_balance.txt

# ------------------------------------------------------------ root delays
# Legalizing the chains moves the lanes' arrival by up to 25 ps, so the
# first pass stops short and the second one closes the rest
set balance_tolerance [expr {3 * $balance_tolerance}]
set delay_pass 0
delay_trees
detailed_placement
estimate_parasitics -placement
set balance_tolerance [expr {$balance_tolerance / 3}]
set delay_pass 1
delay_trees
detailed_placement
estimate_parasitics -placement
balance_report $results/reports/7_cts_balance.txt

# ------------------------------------------------------------ port budgets
read_constraints {estimate_parasitics -placement}
corner_summary 7_cts_tree

# ------------------------------------------------------------ repair
# The scan inputs are constants in this mode, and the repair would leave
# their long nets into the lanes unbuffered. Their case is lifted for it,
# because the shift mode drives them.
unset_case_analysis [get_ports scan_in*]
repair_design

# The repair buffers a net from a port into a block at its port alone, so
# the chains' inputs still cross the die unbuffered to the far lanes.
# Repeaters go in every repeater_distance along the path, first up or down
# the west band and then along the spine.
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_location [get_pins [$iterm getName]]]
        }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}
set repeater_distance 50.0
set repeaters 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $lane_master"] -filter "name =~ scan_in*"] {
    set name [get_full_name $pin]
    lassign [driver_location [[$block findITerm $name] getNet]] x0 y0
    lassign [pin_location $pin] x1 y1
    set rise [expr {abs($y1 - $y0)}]
    set length [expr {$rise + abs($x1 - $x0)}]
    for {set along $repeater_distance} {$along < $length - $repeater_distance / 2} {set along [expr {$along + $repeater_distance}]} {
        if {$along <= $rise} {
            set location [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
        } else {
            set location [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}] $y1]
        }
        insert_buffer -buffer_cell $port_buffer -load_pins $name -location $location \
            -buffer_name scan_repeater_$repeaters -net_name scan_repeater_net_$repeaters
        incr repeaters
    }
}
puts "$repeaters repeaters on the lanes' scan inputs"
detailed_placement
read_constraints {estimate_parasitics -placement}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------ views
estimate_parasitics -placement
stage_reports 7_cts
balance_report $results/reports/7_cts_balance.txt
save_stage 7_cts
