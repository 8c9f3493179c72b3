# ============================================================================
# floorplan_lane_r20.tcl: lane outline, rows, taps and pins of release 2.0
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

read_kit SS
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
set_dont_use $dont_use

# ------------------------------------------------------------ scan cell area
# The outline is sized for the netlist after the scan swap of stage 3, so
# each plain flop counts with the area of its scan twin.
set cell_area 0.0
set scan_cell_area 0.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin $master]
    if {$twin ne "" && ![scan_skipped $inst]} {
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set scan_cell_area [expr {$scan_cell_area + $area}]
}

# Spare islands, where a release places them, count as placed cells
if {[info exists spare_islands]} {
    set scan_cell_area [expr {$scan_cell_area + $spare_islands * [spare_island_area]}]
}

# ------------------------------------------------------------ outline
set core_area   [expr {$scan_cell_area / $utilization}]
set core_width  [expr {sqrt($core_area * $aspect_width / $aspect_height)}]
set sites       [expr {int(round($core_width / $site_width))}]
set rows        [expr {int(round($core_area / ($sites * $site_width) / $row_height))}]

# The release 1.1 outline stays while the scan cell area keeps its starting
# utilization within the floorplan check's point either side
lassign $held_outline held_rows held_sites
set held_used [expr {$scan_cell_area / ($held_rows * $row_height * $held_sites * $site_width)}]
if {abs($held_used - $utilization) <= $held_outline_tolerance} {
    set rows  $held_rows
    set sites $held_sites
    puts [format "Outline: release 1.1's %d rows x %d sites kept at %.2f%%" $rows $sites [expr {100 * $held_used}]]
}

initialize_floorplan -site $site -rows $rows -sites $sites \
    -core_space [list $core_margin_y $core_margin_y $core_margin_x $core_margin_x]
source $platform/openRoad/make_tracks.tcl

set die [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_used  [expr {$scan_cell_area / ($rows * $row_height * $sites * $site_width)}]
puts [format "Outline: die %.3f x %.3f um, core %d rows x %d sites, scan cell area %.1f um2, utilization %.2f%%" \
    $die_width $die_height $rows $sites $scan_cell_area [expr {100 * $core_used}]]

set_routing_layers -signal [join $signal_layers -]

# ------------------------------------------------------------ taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -tap_prefix TAP_ -endcap_prefix ENDCAP_

# ------------------------------------------------------------ pins
# clk_core holds the exact centre of the spine edge while the other pins are
# placed, so that no other pin takes the slots beside it
set pin_depth 0.200
set centre [expr {$die_width / 2}]
place_pin -pin_name clk_core -layer $pin_layer -location [list $centre [expr {$pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth]

set port_names {}
foreach bterm [$block getBTerms] {
    lappend port_names [$bterm getName]
}

# Grid-bank pins: each bank in its own third of the memory edge, spread
# evenly in the order of the macro's pins, so that the top's wires from the
# bank's pin edge need not cross. They are placed here, so place_pins leaves
# them where they are.
set memory_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $memory_pin_layer]] getGridY]
set memory_x [expr {$die_width - [lindex $memory_pin_size 0] / 2}]
set memory_ports {}
set third [expr {$die_height / 3.0}]
foreach bank $bank_order {
    set names {}
    foreach field $bank_pin_fields {
        set pattern [format {^gb%d_%s(\[[0-9]+\])?$} $bank $field]
        lappend names {*}[lsort -dictionary [lsearch -all -inline -regexp $port_names $pattern]]
    }
    if {[llength $names] != [llength [lsearch -all -glob $port_names gb${bank}_*]]} {
        error "bank $bank: [llength $names] pins in the pin order, fields $bank_pin_fields"
    }
    lappend memory_ports {*}$names

    set slot  [lsearch $bank_order $bank]
    set begin [expr {$slot * $third + $bank_pin_margin}]
    set step  [expr {($third - 2 * $bank_pin_margin) / [llength $names]}]
    set index 0
    foreach name $names {
        set target [expr {($begin + ($index + 0.5) * $step) * $dbu}]
        set track ""
        foreach y $memory_tracks {
            if {$track eq "" || abs($y - $target) < abs($track - $target)} {
                set track $y
            }
        }
        place_pin -pin_name $name -layer $memory_pin_layer \
            -location [list $memory_x [expr {double($track) / $dbu}]] -pin_size $memory_pin_size
        incr index
    }
}

# Chain ports under their own strip of the spine edge. Chain k is stitched
# up the west half of the k-th strip of flops from the west and back down its
# east half, so its input stands under a quarter of that strip and its output
# under three quarters. With the ports in one corner, the east chains' last
# flops drove their outputs across the lane and missed the top's functional
# budget on the far lanes.
set spine_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridX]
proc nearest_track {tracks target} {
    set nearest ""
    foreach track $tracks {
        if {$nearest eq "" || abs($track - $target) < abs($nearest - $target)} {
            set nearest $track
        }
    }
    return $nearest
}
set scan_ports {}
set strip [expr {$die_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach {pattern share} [list $scan_in_pattern 0.25 $scan_out_pattern 0.75] {
        set name $pattern\[$chain\]
        set x [nearest_track $spine_tracks [expr {($chain + $share) * $strip * $dbu}]]
        place_pin -pin_name $name -layer $pin_layer -location [list [expr {double($x) / $dbu}] [expr {$pin_depth / 2}]] \
            -pin_size [list 0.024 $pin_depth]
        lappend scan_ports $name
    }
}

set corner_space 1.0
set spine_ports {}
foreach port $port_names {
    if {$port ni $memory_ports && $port ni $scan_ports && $port ne "clk_core"} {
        lappend spine_ports $port
    }
}
set_io_pin_constraint -pin_names $spine_ports -region $spine_edge:$corner_space-[expr {$die_width - $corner_space}]

place_pins -hor_layers $memory_pin_layer -ver_layers $pin_layer -min_distance $pin_min_distance \
    -min_distance_in_tracks -corner_avoidance $corner_space

# The centre lies between M5 tracks, where the router flags the pin itself.
# clk_core then moves to the nearest track, by at most half a pitch.
set clock_x [nearest_track $spine_tracks [expr {$centre * $dbu}]]
place_pin -pin_name clk_core -layer $pin_layer \
    -location [list [expr {double($clock_x) / $dbu}] [expr {$pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth]

# ------------------------------------------------------------ settings for the checks
set quoted_pins [lmap pattern $memory_pins {format {"%s"} $pattern}]
set settings [open $results/floorplan.json.tmp w]
puts $settings "\{"
puts $settings [format {  "level": "%s",} $level]
puts $settings [format {  "scan_cell_area_um2": %.4f,} $scan_cell_area]
puts $settings [format {  "synth_cell_area_um2": %.4f,} $cell_area]
puts $settings [format {  "utilization": %.4f,} $utilization]
puts $settings [format {  "row_height": %.4f,} $row_height]
puts $settings [format {  "aspect": [%d, %d],} $aspect_width $aspect_height]
puts $settings [format {  "signal_layers": ["%s", "%s"],} {*}$signal_layers]
puts $settings [format {  "power_layers": ["%s", "%s"],} {*}$power_layers]
puts $settings [format {  "memory_edge": "%s",} $memory_edge]
puts $settings [format {  "spine_edge": "%s",} $spine_edge]
puts $settings [format {  "memory_pins": [%s],} [join $quoted_pins ", "]]
puts $settings [format {  "scan_chains": %d,} $scan_chains]
puts $settings [format {  "scan_chain_limit": %d,} $scan_chain_limit]
puts $settings [format {  "strap_pitch": %.4f,} $strap_pitch]
puts $settings [format {  "strap_offset": %.4f} $strap_offset]
puts $settings "\}"
close $settings
file rename -force $results/floorplan.json.tmp $results/floorplan.json

save_stage 1_floorplan
