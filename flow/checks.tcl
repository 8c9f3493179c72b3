# ============================================================================
# checks.tcl: constraints, macros, supplies and placement of one stage
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
set stage $::env(CHECK_STAGE)

read_kit SS
read_db $results/$stage.odb
source $platform/setRC.tcl

set findings {}
proc finding {text} {
    lappend ::findings $text
    puts "FINDING: $text"
}

# ------------------------------------------------------------ constraints
# Every SDC line must match what it names
utl::redirectStringBegin
read_sdc $::env(SDC)
set text [utl::redirectStringEnd]
foreach line [split $text \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        finding "constraints: $line"
    }
}

# No endpoint, input or output without a constraint, no loop, no clockless register
# Asynchronous inputs have a maximum delay in place of an input delay. A
# spare register, whose clock pin is on a tie cell, has no clock on purpose.
proc clock_on_tie {name} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
        return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $drivers] == 1
                  && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]}]
}

utl::redirectStringBegin
check_setup -verbose
set text [utl::redirectStringEnd]
set warning ""
set tied_clocks 0
foreach line [split $text \n] {
    if {[regexp {^Warning|^Error} $line]} {
        set warning $line
        if {![regexp {missing set_input_delay|unclocked register/latch pins} $line]} {
            finding "setup: $line"
        }
    } elseif {[regexp {missing set_input_delay} $warning] && [regexp {^\s+(\S+)} $line -> port]} {
        if {$port ni $async_inputs} {
            finding "setup: input $port has no input delay"
        }
    } elseif {[regexp {unclocked register/latch pins} $warning] && [regexp {^\s+(\S+)} $line -> pin]} {
        if {[clock_on_tie $pin]} {
            incr tied_clocks
        } else {
            finding "setup: register pin $pin has no clock"
        }
    } else {
        set warning ""
    }
}
if {$tied_clocks > 0} {
    puts "Register clock pins on a tie cell (spares): $tied_clocks"
}

file mkdir $results/reports
set prefix $results/reports/${stage}_check
utl::redirectStringBegin
report_checks -unconstrained -path_delay max -group_path_count 10 -format end
set text [utl::redirectStringEnd]
set channel [open ${prefix}_unconstrained.rpt w]
puts $channel $text
close $channel
foreach line [split $text \n] {
    if {[regexp {\(unconstrained\)} $line]} {
        finding "unconstrained path: [string trim $line]"
    }
}

# ------------------------------------------------------------ macros and blocks
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
        finding "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        finding "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
        finding "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $::macro_orientations} {
        finding "macro $name has orientation [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            finding "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# ------------------------------------------------------------ supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file ${prefix}_grid_$net.rpt} message]} {
        finding "power grid $net: $message"
    }
}

# ------------------------------------------------------------ placement
# Global placement is not legal yet, so cells are judged from stage 6 on
if {[regexp {^[6-9]_} $stage]} {
    if {[catch {check_placement -verbose -report_file_name ${prefix}_placement.rpt} message]} {
        finding "placement: $message"
    }
}

# ------------------------------------------------------------ verdict
puts "Checks of $level $stage: [llength $findings] findings"
if {[llength $findings] > 0} {
    exit 1
}
