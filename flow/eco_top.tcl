# ============================================================================
# eco_top.tcl: functional ECO on the routed top
# ============================================================================

source [file join [file dirname [info script]] top_corners.tcl]
read_corners
read_db $::env(ECO_START)
routing_layers
file mkdir $results/reports

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Cells and nets of the start, and the placement status of each cell
set start_cells [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

# Cells of the start that are no longer where they were
proc moved_cells {step} {
    global block start_places
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_places $name] && [dict get $start_places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
            lappend moved $name
        }
    }
    puts "ECO: [llength $moved] cells of the start moved after $step [lrange $moved 0 4]"
    return $moved
}
set start_ports [lmap bterm [$block getBTerms] {$bterm getName}]
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental

# The fill goes, so that new cells and repair buffers find free sites
# without pushing cells of the start aside, and comes back after routing
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict unset start_cells [$inst getName]
        dict unset start_places [$inst getName]
        incr fill_count
    }
}
remove_fillers
puts "ECO: $fill_count fillers removed"

# ============================================================================
# Netlist edits
# ============================================================================

set new_nets  [dict create]
set new_cells {}
set new_flops {}
set touched   [dict create]

proc eco_net {name} {
    global block new_nets
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block eco_net_$name]
    }
    return [dict get $new_nets $name]
}

# A reference names a net of the start database by its driver's pin, a port,
# or a net of the copied cones
proc eco_reference {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        net  { return [eco_net $name] }
        port { return [[$block findBTerm $name] getNet] }
        pin {
            set inst [$block findInst [escaped $name]]
            if {$inst eq "NULL"} {
                error "ECO: no cell $name in the database"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_net_[string map {/ _ [ _ ] _ \\ {}} $name]_$pin]
                $iterm connect $net
            }
            return $net
        }
        default { error "ECO: unknown reference $reference" }
    }
}

# The database names registers with their brackets escaped, as the netlist
# that it was read from did, so that the written netlist and parasitics agree
proc escaped {name} {
    return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

proc eco_connect {iterm net} {
    global touched
    if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

proc eco_port {name direction} {
    global block
    set net [odb::dbNet_create $block $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [string toupper $direction]
    $bterm setSigType SIGNAL
}

# A new register takes its scan twin at once, so that it joins a chain
proc eco_register {name master output peers} {
    global block db new_cells new_flops clock_peers
    set twin [scan_twin [$db findMaster $master]]
    if {$twin eq ""} {
        error "ECO: $master has no scan twin"
    }
    set inst [odb::dbInst_create $block $twin [escaped $name]]
    lappend new_cells $inst
    lappend new_flops $inst
    dict set clock_peers [$inst getName] $peers
    [$inst findITerm QN] connect [eco_reference $output]
}

proc eco_cell {name master connections} {
    global block db new_cells
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_$name]
    if {$inst eq "NULL"} {
        error "ECO: cell eco_$name ($master) not made"
    }
    lappend new_cells $inst
    foreach {pin reference} $connections {
        eco_connect [$inst findITerm $pin] [eco_reference $reference]
    }
}

# A changed register's input leaves its old cone, which the sweep removes
set old_inputs {}
proc eco_input {name pin reference} {
    global block old_inputs
    set iterm [[$block findInst [escaped $name]] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend old_inputs [$iterm getNet]
    }
    eco_connect $iterm [eco_reference $reference]
}

proc eco_output {name reference} {
    global block
    set net [eco_reference $reference]
    if {[$net getName] ne $name} {
        error "ECO: port $name is driven from [$net getName]"
    }
}

set clock_peers [dict create]
source $::env(ECO_EDITS)
puts "ECO: [llength $new_cells] cells and [llength $new_flops] registers made, [dict size $new_nets] nets"

# ------------------------------------------------------------ sweep
# Gates whose outputs no longer reach a load go, and then their own drivers
proc unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 0
        }
    }
    return 1
}

set removed {}
set queue [lmap net $old_inputs {$net getName}]
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || ![unloaded $net]} {
        continue
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE" || [string match TIE* [$master getName]]} {
            continue
        }
        set dead 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} {
                set dead 0
            }
        }
        if {!$dead} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input_net [$iterm getNet]
            if {$input_net ne "NULL" && ![$iterm isOutputSignal] && [$iterm getSigType] eq "SIGNAL"} {
                dict set touched [$input_net getName] 1
                lappend queue [$input_net getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "ECO: [llength $removed] cells of the old cones removed"

# ============================================================================
# Port
# ============================================================================

# The new output takes the free track on the west edge nearest to the
# middle of the AXI4-Lite pins, on their most used layer, at least as far
# from its neighbours as they stand from each other
proc west_pins {} {
    global block
    set pins {}
    set die_x [[$block getDieArea] xMin]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] == $die_x} {
                    lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] [$box getDX] [$box getDY]]
                }
            }
        }
    }
    return $pins
}

proc place_west_pin {name pattern} {
    global block dbu
    set pins [west_pins]
    set layers [dict create]
    set ys {}
    foreach pin $pins {
        lassign $pin pin_name layer y
        if {[string match $pattern $pin_name]} {
            dict incr layers $layer
            lappend ys $y
        }
    }
    set layer [lindex [lsort -stride 2 -index 1 -integer -decreasing $layers] 0]
    set centre [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set taken {}
    foreach pin $pins {
        lassign $pin pin_name pin_layer y width height
        if {$pin_layer eq $layer} {
            lappend taken $y
            set size [list $width $height]
        }
    }
    set taken [lsort -integer $taken]
    set spacing 0
    for {set i 1} {$i < [llength $taken]} {incr i} {
        set step [expr {[lindex $taken $i] - [lindex $taken [expr {$i - 1}]]}]
        if {$step > 0 && ($spacing == 0 || $step < $spacing)} {
            set spacing $step
        }
    }
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
    set best ""
    foreach track $tracks {
        set clear 1
        foreach y $taken {
            if {abs($y - $track) < $spacing} {
                set clear 0
                break
            }
        }
        if {$clear && ($best eq "" || abs($track - $centre) < abs($best - $centre))} {
            set best $track
        }
    }
    if {$best eq ""} {
        error "ECO: no free track for $name on $layer"
    }
    lassign $size width height
    place_pin -pin_name $name -layer $layer -location [list [expr {$width / 2.0 / $dbu}] [expr {double($best) / $dbu}]] \
        -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
    puts [format "ECO: %s on %s at y %.3f um, %.3f um from the middle of %s" $name $layer \
        [expr {double($best) / $dbu}] [expr {($best - $centre) / double($dbu)}] $pattern]

    # The pin above it on the edge now follows it in the edge's order
    set above ""
    foreach pin $pins {
        lassign $pin pin_name pin_layer y
        if {$y > $best && ($above eq "" || $y < [lindex $above 1])} {
            set above [list $pin_name $y]
        }
    }
    if {$above ne ""} {
        lappend ::pin_neighbours [lindex $above 0]
    }
}
set pin_neighbours {}

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        place_west_pin [$bterm getName] axil_*
    }
}

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the middle of the placed pins it joins, nets of
# more than 24 pins aside, taken over a few rounds for cells that only join
# new cells
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

set placed [dict create]
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $start_cells [$other_inst getName]] || [dict exists $placed [$other_inst getName]]} {
                    lassign [pin_point $other] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    set box [$bpin getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
        if {[llength $xs] > 0} {
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setLocation $x $y
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        error "ECO: [$inst getName] joins no placed pin"
    }
    $inst setPlacementStatus PLACED
}


# Only the new cells move. The cells of the start are locked around each
# step that places cells and get their own status back after it.
proc lock_start {} {
    global block start_cells
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_start {} {
    global block start_cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            $inst setPlacementStatus [dict get $start_cells $name]
        }
    }
}

lock_start
detailed_placement
moved_cells legalization
unlock_start

# ============================================================================
# Clock and scan
# ============================================================================

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Each new register joins the leaf net of the nearest register on its clock,
# and takes that register's scan enable. A leaf takes at most
# leaf_new_sinks of them, so that no leaf buffer's load grows much.
set leaf_new_sinks 4
set leaf_added [dict create]
foreach flop $new_flops {
    set nearest ""
    foreach peer [dict get $clock_peers [$flop getName]] {
        set inst [$block findInst [escaped $peer]]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {[dict exists $leaf_added $leaf] && [dict get $leaf_added $leaf] >= $leaf_new_sinks} {
            continue
        }
        if {$nearest eq "" || [distance $flop $inst] < [distance $flop $nearest]} {
            set nearest $inst
        }
    }
    if {$nearest ne ""} {
        dict incr leaf_added [[[$nearest findITerm CLK] getNet] getName]
    }
    if {$nearest eq ""} {
        error "ECO: no clock peer for [$flop getName]"
    }
    foreach pin {CLK SE} {
        eco_connect [$flop findITerm $pin] [[$nearest findITerm $pin] getNet]
    }
    puts "ECO: [$flop getName] on [[[$flop findITerm CLK] getNet] getName] beside [$nearest getName]"
}

# The new registers go into the top chain link that they lengthen least,
# in nearest-neighbour order from its first flop
set chains [dict create]
set channel [open $::env(ECO_CHAINS)]
set chain_lines [split [read $channel] \n]
close $channel
foreach line $chain_lines {
    if {[regexp {^(\d+) (\d+) (\S+) (\d+)$} $line -> chain position name inversions]} {
        dict lappend chains $chain $name
    }
}
# The order from a link's first flop, nearest neighbour first, and the wire
# that it adds to the link
proc chain_order {first second flops} {
    set order {}
    set left $flops
    set current $first
    set length 0
    while {[llength $left] > 0} {
        set nearest [lindex $left 0]
        foreach flop $left {
            if {[distance $current $flop] < [distance $current $nearest]} {
                set nearest $flop
            }
        }
        incr length [distance $current $nearest]
        lappend order $nearest
        set left [lsearch -all -inline -not -exact $left $nearest]
        set current $nearest
    }
    incr length [expr {[distance $current $second] - [distance $first $second]}]
    return [list $length $order]
}

set best ""
dict for {chain members} $chains {
    for {set i 0} {$i < [llength $members] - 1} {incr i} {
        set first  [$block findInst [lindex $members $i]]
        set second [$block findInst [lindex $members [expr {$i + 1}]]]
        lassign [chain_order $first $second $new_flops] cost order
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $chain $i $order]
        }
    }
}
lassign $best cost chain index order
set members [dict get $chains $chain]
set first  [$block findInst [lindex $members $index]]
set second [$block findInst [lindex $members [expr {$index + 1}]]]
set link_net [[$second findITerm SI] getNet]
set previous $link_net
foreach flop $order {
    eco_connect [$flop findITerm SI] $previous
    set previous [[$flop findITerm QN] getNet]
}
eco_connect [$second findITerm SI] $previous
puts "ECO: [llength $order] registers into chain $chain after [$first getName], [format %.1f [expr {$cost / double($dbu)}]] um more"

set channel [open $results/scan_chains.txt w]
set position 0
set extra 0
foreach line $chain_lines {
    if {![regexp {^(\d+) (\d+) (\S+) (\d+)$} $line -> line_chain line_position name inversions]} {
        if {$line ne ""} {
            puts $channel $line
        }
        continue
    }
    if {$line_chain != $chain} {
        puts $channel $line
        continue
    }
    incr position
    puts $channel "$chain $position $name [expr {$inversions + $extra}]"
    if {$line_position == $index + 1} {
        foreach flop $order {
            incr position
            incr extra
            puts $channel "$chain $position [$flop getName] [expr {$inversions + $extra}]"
        }
    }
}
close $channel
puts "ECO: chain $chain holds $position flops"

# ============================================================================
# Repair
# ============================================================================

read_constraints {estimate_parasitics -placement}
corner_summary eco_placed

# Repair touches the new cells and the nets they join. The cells of the
# start keep their masters.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}
repair_design
moved_cells repair_design
repair_timing -setup -setup_margin $setup_margin
moved_cells repair_timing
repair_timing -hold -hold_margin $route_hold_margin

# Repair legalizes its buffers by moving neighbours. Those go back to
# their places, and the new cells and buffers find others around them.
foreach name [moved_cells repair] {
    set inst [$block findInst $name]
    lassign [dict get $start_places $name] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
}
lock_start
detailed_placement
unlock_start
if {[llength [moved_cells legalization]] > 0} {
    error "ECO: cells of the start moved"
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        unset_dont_touch [$inst getName]
    }
}

# ============================================================================
# Route
# ============================================================================

# Every net that a new, removed or moved pin joined loses its wires
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "ECO: $rerouted nets to route"
global_route -end_incremental
moved_cells global_route
detailed_route -output_drc $results/reports/9_route_drc.rpt -verbose 1
moved_cells detailed_route

# Every net with two pins or more must have wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "ECO: [llength $unrouted] nets without wires [lrange $unrouted 0 9]"

filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose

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

# ============================================================================
# Outputs
# ============================================================================

set channel [open $results/eco_changes.txt w]
puts $channel "# cells and nets of the ECO against its start database"
foreach name [lsort $removed] {
    puts $channel "removed $name"
}
puts $channel "fill $fill_count fillers removed and placed again"
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $start_ports [$bterm getName]] < 0} {
        puts $channel "port [$bterm getName]"
    }
}
foreach name $pin_neighbours {
    puts $channel "neighbour $name"
}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        puts $channel "added [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $channel "rerouted $name"
    }
}
close $channel

save_stage 9_eco

read_constraints [list routed_parasitics $results/reports/9_eco.spef]
stage_reports 9_eco
balance_report $results/reports/9_eco_balance.txt
if {$drc_count > 0 || [llength $unrouted] > 0} {
    error "$drc_count router violations and [llength $unrouted] nets without wires in the ECO's top"
}
