# ============================================================================
# eco_metal.tcl: metal-only change with spare cells on a routed top
# ============================================================================

source [file join [file dirname [info script]] top_corners.tcl]
read_corners
read_db $::env(ECO_START)
routing_layers
file mkdir $results/reports

set block [ord::get_db_block]

# Every cell of the start with its master, place and status
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

global_route -start_incremental

# ============================================================================
# Edit commands
# ============================================================================

set touched    [dict create]
set used_spares [dict create]

# The database names registers with their brackets escaped, as the netlist
# that it was read from did
proc escaped {name} {
    return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

proc eco_cell {name} {
    global block
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "ECO: no cell $name in the start"
    }
    return $inst
}

proc eco_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc eco_net_of {inst pin} {
    set net [[eco_pin $inst $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

# The cell that drives a net
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "ECO: net [$net getName] has no cell driver"
}

# The net ahead of the repair buffers that drive a net
proc eco_source {net} {
    while {[string match BUF* [[[eco_driver $net] getMaster] getName]]} {
        set net [eco_net_of [eco_driver $net] A]
    }
    return $net
}

proc eco_expect {inst pattern what} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        error "ECO: [$inst getName] is [[$inst getMaster] getName], not the $what"
    }
}

# A spare of the start, which must still be free: tied inputs, open output
proc eco_spare {name} {
    global used_spares
    set inst [eco_cell $name]
    if {![string match spare_* [$inst getName]]} {
        error "ECO: $name is not a spare cell"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "ECO: spare $name drives [[$iterm getNet] getName] already"
        }
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_tie [[$iterm getNet] getName]])} {
            error "ECO: spare $name is not tied"
        }
    }
    dict set used_spares [$inst getName] [[$inst getMaster] getName]

    # Spares and their ties are kept from repair by dont_touch, which also
    # bars the change. It is set again once the edits are made.
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    return $inst
}

proc eco_new_net {name} {
    global block touched
    set net [odb::dbNet_create $block eco_$name]
    if {$net eq "NULL"} {
        error "ECO: net eco_$name not made"
    }
    dict set touched [$net getName] 1
    return $net
}

proc eco_connect {inst pin net} {
    global touched
    set iterm [eco_pin $inst $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

source $::env(ECO_EDITS)
foreach name [dict keys $used_spares] {
    set inst [$block findInst $name]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [string match spare_*_tie [[$iterm getNet] getName]]} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
puts "ECO: [dict size $used_spares] spare cells used, [dict size $touched] nets touched"

# ============================================================================
# Metal only
# ============================================================================

# No cell of the start may be added, removed, resized or moved
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend changed "added $name"
        continue
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]} {
        lappend changed "changed $name"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    lappend changed "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed] > 0} {
    error "ECO: not a metal-only change: [lrange $changed 0 9]"
}

# ============================================================================
# Route
# ============================================================================

# Every net that gained or lost a pin loses its wires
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
detailed_route -output_drc $results/reports/9_route_drc.rpt -verbose 1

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

set drc_report $results/reports/9_route_drc_final.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
    error "the router's check wrote no report"
}
set channel [open $drc_report]
set drc_count [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "Router violations: $drc_count"

# ============================================================================
# Outputs
# ============================================================================

set channel [open $results/eco_changes.txt w]
puts $channel "# spare cells used and nets rerouted by the metal-only change"
dict for {name master} $used_spares {
    puts $channel "spare $name $master"
}
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $channel "rerouted $name"
    }
}
close $channel

save_stage 9_route
write_def $results/9_route.def
write_verilog $results/9_route.v

read_constraints [list routed_parasitics $results/reports/9_route.spef]
stage_reports 9_route
balance_report $results/reports/9_route_balance.txt
if {$drc_count > 0 || [llength $unrouted] > 0} {
    error "$drc_count router violations and [llength $unrouted] nets without wires after the metal-only change"
}
