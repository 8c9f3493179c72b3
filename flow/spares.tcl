# ============================================================================
# spares.tcl: spare cell islands, tied and fixed
# ============================================================================

# An island stands in two abutting rows centred on their shared boundary,
# each row's cells side by side. Every input is on the island's one tie cell
# and every output is open. The cells are FIRM, so that no legalization moves
# them. All but the flop and the clock gate are dont_touch, so that repair
# neither sizes nor removes them: the tree builder stops on a dont_touch
# flop, and with every pin on the tie nothing else reaches those two.

proc spare_row_masters {row} {
    set db [ord::get_db]
    set masters {}
    foreach {name count} $row {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spare master $name is not in the kit"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend masters $master
        }
    }
    return $masters
}

# Area of one island in um2, for the floorplan's utilization
proc spare_island_area {} {
    global spare_rows
    set dbu [[ord::get_db_block] getDefUnits]
    set area 0.0
    foreach row $spare_rows {
        foreach master [spare_row_masters $row] {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $area
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Every placed cell and blockage, with macros and blocks grown by halo
proc spare_obstacles {halo} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# The row segment over x whose lower or upper edge is the boundary. Macros
# cut a row into segments.
proc row_at {boundary upper x} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x || [$box xMax] < $x} {
            continue
        }
        if {($upper && [$box yMin] == $boundary) || (!$upper && [$box yMax] == $boundary)} {
            return $row
        }
    }
    return ""
}

# First free stretch of width in the row, at whole sites from the centre
# outwards, within search
proc free_stretch {row centre_x width obstacles search} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set start [expr {$origin + int(round(double($centre_x - $width / 2 - $origin) / $site)) * $site}]
    for {set step 0} {$step * $site <= $search} {incr step} {
        foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$x < $origin || $x + $width > [$box xMax]} {
                continue
            }
            set stretch [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
            set free 1
            foreach obstacle $obstacles {
                if {[boxes_overlap $stretch $obstacle]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return $stretch
            }
        }
    }
    return ""
}

proc spare_kind {master} {
    return [string tolower [regsub {x[0-9p]+\w*_ASAP7_75t_\w+$} [$master getName] {}]]
}

# One island named after its site, centred on the row boundary nearest y
proc spare_island {name centre obstacles search} {
    global spare_rows spare_tie
    set block [ord::get_db_block]
    lassign $centre centre_x centre_y

    set boundaries {}
    foreach row [$block getRows] {
        lappend boundaries [[$row getBBox] yMin]
    }
    set boundary ""
    foreach candidate [lsort -integer -unique $boundaries] {
        if {[row_at $candidate 0 $centre_x] eq "" || [row_at $candidate 1 $centre_x] eq ""} {
            continue
        }
        if {$boundary eq "" || abs($candidate - $centre_y) < abs($boundary - $centre_y)} {
            set boundary $candidate
        }
    }

    set near [lmap box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x1 < $centre_x - 2 * $search - 20000 || $x0 > $centre_x + 2 * $search + 20000
            || $y1 < $boundary - 1000 || $y0 > $boundary + 1000} {
            continue
        }
        set box
    }]

    set tie_net [odb::dbNet_create $block ${name}_tie]
    set cells {}
    set taken {}
    set tie ""
    foreach layout $spare_rows upper {1 0} {
        set row [row_at $boundary $upper $centre_x]
        set masters [spare_row_masters $layout]
        set width 0
        foreach master $masters {
            incr width [$master getWidth]
        }
        set stretch [free_stretch $row $centre_x $width $near $search]
        if {$stretch eq ""} {
            error "spare island $name: no free stretch of its row within the search"
        }
        lappend taken $stretch
        set x [lindex $stretch 0]
        set counts [dict create]
        foreach master $masters {
            set kind [spare_kind $master]
            if {![dict exists $counts $kind]} {
                dict set counts $kind 0
            }
            set inst [odb::dbInst_create $block $master ${name}_${kind}[dict get $counts $kind]]
            dict incr counts $kind
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            if {[$master getName] eq $spare_tie} {
                set tie $inst
            }
            lappend cells $inst
        }
    }
    if {$tie eq ""} {
        error "spare island $name has no $spare_tie"
    }
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
        }
    }
    foreach inst $cells {
        if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    return $taken
}

# Sites are {name x y} in um
proc place_spares {sites} {
    global spare_halo spare_search
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set obstacles [spare_obstacles [expr {round($spare_halo * $dbu)}]]
    set search [expr {round($spare_search * $dbu)}]
    foreach site $sites {
        lassign $site name x y
        set centre [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        lappend obstacles {*}[spare_island $name $centre $obstacles $search]
    }
    global_connect
    puts [format "Spares: %d islands, %.2f um2" [llength $sites] [expr {[llength $sites] * [spare_island_area]}]]
    return [llength $sites]
}

# Kinds, count and reach of the spares, for the floorplan check
proc write_spare_settings {islands} {
    global results level spare_prefix spare_rows spare_reach
    set kinds {}
    foreach row $spare_rows {
        foreach {name count} $row {
            lappend kinds [format {"%s": %d} $name $count]
        }
    }
    set rules [lmap {patterns distance} $spare_reach {
        format {{"patterns": [%s], "um": %.2f}} [join [lmap pattern $patterns {format {"%s"} $pattern}] ", "] $distance
    }]
    set channel [open $results/spares.json.tmp w]
    puts $channel "\{"
    puts $channel [format {  "level": "%s",} $level]
    puts $channel [format {  "prefix": "%s",} $spare_prefix]
    puts $channel [format {  "islands": %d,} $islands]
    puts $channel [format {  "island": {%s},} [join $kinds ", "]]
    puts $channel [format {  "island_area_um2": %.4f,} [spare_island_area]]
    puts $channel [format {  "reach": [%s]} [join $rules ", "]]
    puts $channel "\}"
    close $channel
    file rename -force $results/spares.json.tmp $results/spares.json
}
