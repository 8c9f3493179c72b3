# ============================================================================
# scan_stitch.tcl: scan chains by location, scan_en buffer tree
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 4_global

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: bands of band_height across x, alternating direction
proc serpentine {items band_height {downward 0}} {
    set keyed {}
    foreach item $items {
        lassign [inst_centre $item] x y
        set band [expr {int($y / $band_height)}]
        if {$downward} {
            set band [expr {-$band}]
        }
        set along [expr {($band % 2) ? -$x : $x}]
        lappend keyed [list $band $along $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# ------------------------------------------------------------ scan flops
# Spare flops are clocked by their tie, so they stay off the chains
set flops {}
foreach inst [$block getInsts] {
    if {[info exists spare_prefix] && [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flop_count [llength $flops]
if {$flop_count > $scan_chains * $scan_chain_limit} {
    error "$flop_count scan flops exceed $scan_chains chains of $scan_chain_limit"
}

# ------------------------------------------------------------ chain domains
# Each chain stays inside one clock tree in shift, so no lockup latch is
# needed. scan_domains (level settings) gives each tree its chains.
set domains [scan_domains $flops]

# ------------------------------------------------------------ order by location
# A domain is cut into vertical strips of equal flop count, one a chain.
# Each strip runs up its left half and back down its right half, so that
# the chain starts and ends at the spine edge where the scan ports are.
set band_height [expr {int(2.0 * $dbu)}]
set chains {}
foreach {chain_ids members} $domains {
    set by_x {}
    foreach flop $members {
        lappend by_x [list [lindex [inst_centre $flop] 0] $flop]
    }
    set by_x [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
    set count [llength $by_x]
    set strips [llength $chain_ids]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last  [expr {($strip + 1) * $count / $strips - 1}]
        set cells [lrange $by_x $first $last]
        set half  [expr {[llength $cells] / 2}]
        set upward   [serpentine [lrange $cells 0 [expr {$half - 1}]] $band_height]
        set downward [serpentine [lrange $cells $half end] $band_height 1]
        lappend chains [lindex $chain_ids $strip] [concat $upward $downward]
    }
}

# ------------------------------------------------------------ stitch
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan port $name not found"
    }
    return [$bterm getNet]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set chain_file [open $results/scan_chains.txt w]
puts $chain_file "# chain position instance inversions"
puts $chain_file "# SDFH stores the inverse of SE ? SI : D and drives QN, so every flop"
puts $chain_file "# inverts the shift data. inversions counts them from scan_in to this QN."
foreach {chain members} $chains {
    set scan_in  [port_net ${scan_in_pattern}\[$chain\]]
    set scan_out [port_net ${scan_out_pattern}\[$chain\]]
    set previous $scan_in
    set position 0
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
        incr position
        puts $chain_file "$chain $position [$flop getName] $position"
    }

    # Whatever drove the scan output before (a tie) gives way to the chain
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out
    lassign [inst_centre [lindex $members end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Chain %d: %d flops, scan_out %s" $chain $position \
        [expr {$position % 2 ? "inverted" : "true"}]]
}
close $chain_file

# ------------------------------------------------------------ dead ties
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {$loads + [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

# ------------------------------------------------------------ scan_en tree
# Leaves are clusters of scan_en_fanout SE pins in serpentine order, each
# driven by a buffer at its centre; levels repeat until the port can drive
# what is left.
set scan_en [port_net scan_en]
set buffer_master [[ord::get_db] findMaster $scan_en_buffer]
set loads [serpentine $flops $band_height]
set pins SE
set level_index 0
while {[llength $loads] > $scan_en_fanout} {
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first $scan_en_fanout} {
        set group [lrange $loads $first [expr {$first + $scan_en_fanout - 1}]]
        set name scan_en_buffer_${level_index}_[llength $drivers]
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            [$load findITerm $pins] connect $net
            lassign [inst_centre $load] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend drivers $buffer
    }
    set loads $drivers
    set pins A
    incr level_index
}
foreach load $loads {
    [$load findITerm $pins] connect $scan_en
}
puts "scan_en tree: $level_index levels, [llength $loads] loads on the port"

global_connect
save_stage 5_stitch
