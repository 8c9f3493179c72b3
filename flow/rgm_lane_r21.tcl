# ============================================================================
# rgm_lane_r21.tcl: lane settings of release 2.1
# ============================================================================

# Release 2.0's settings, over release 1.1's
source [file join [file dirname [info script]] rgm_lane_r20.tcl]

# ------------------------------------------------------------ copied inputs
# The tree and global-route repairs time the ssb_tone pins as the top drives
# them, from the groups that the top's netlist gives (copy_ports.tcl in the
# lane's build folder), in place of release 2.0's derate over every gate
# behind the copied registers.
unset copy_registers copy_derate
set copy_ports_file $results/copy_ports.tcl

# ------------------------------------------------------------ routed hold
# Sign-off's extraction read 19 short scan-input ends of release 2.0 up to
# 0.9 ps under the router's, so the routed margin carries 1.5 ps for it
set route_hold_margin 11.5

# ------------------------------------------------------------ spares
# One island: the flop, the clock gate and the tie in one row, the gates in
# the row below. Lattice, reach and kinds are derived in the plan.
set spare_prefix  spare_
set spare_rows    {{SDFHx1_ASAP7_75t_R 1 ICGx2_ASAP7_75t_R 1 TIELOx1_ASAP7_75t_R 1}
                   {INVx1_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 2}}
set spare_tie     TIELOx1_ASAP7_75t_R
set spare_halo    0.0
set spare_search  3.0
set spare_reach   {{*} 14.4}

# 4 columns by 6 rows, each centre on the boundary of rows 24 + 49 j and 25 + 49 j
set spare_columns 4
set spare_lattice_rows 6
set spare_islands [expr {$spare_columns * $spare_lattice_rows}]

proc spare_sites {} {
    global spare_prefix spare_columns spare_lattice_rows
    set sites {}
    for {set row 0} {$row < $spare_lattice_rows} {incr row} {
        for {set column 0} {$column < $spare_columns} {incr column} {
            lappend sites [list ${spare_prefix}c${column}_r${row} [expr {7.209 + 13.338 * $column}] [expr {7.56 + 13.23 * $row}]]
        }
    }
    return $sites
}

# ------------------------------------------------------------ routed Vt recovery
# Setup kept at SS by a routed cell swapped to a higher Vt, in the top's view
set vt_setup_margin 15.0
