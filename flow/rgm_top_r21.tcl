# ============================================================================
# rgm_top_r21.tcl: top settings of release 2.1
# ============================================================================

# Release 2.0's settings, over release 1.1's
source [file join [file dirname [info script]] rgm_top_r20.tcl]

# ------------------------------------------------------------ spares
# The lane's island, on a lattice over the band, which holds all of the top's
# logic. A site that no top register lies near is left out, and one within
# the halo of a descriptor bank or the PBCH memory moves along its row.
set spare_prefix  spare_
set spare_rows    {{SDFHx1_ASAP7_75t_R 1 ICGx2_ASAP7_75t_R 1 TIELOx1_ASAP7_75t_R 1}
                   {INVx1_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 2}}
set spare_tie     TIELOx1_ASAP7_75t_R
set spare_halo    2.0
set spare_search  3.0

# clk_core registers of the sequencer and the descriptor buffer within
# 14.4 um, the rest within 20. The memory gates stand beside their macros in
# the bank rows, where no island may stand, and are not held.
set spare_reach   {{u_seq.* u_sram_desc.*} 14.4 {g_grid*.u_gate.*} -1 {*} 20.0}

# Rows of the lattice: centre y, column offset in pitches, and columns. The
# fourth row stands between the second and third, half a pitch over, where
# the sequencer's clk_core registers lie.
set spare_lattice {
    99.82  0.0 {0 2 3 4 5 6 7 8 9 10 13 15 16 17}
    116.92 0.0 {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 16 17}
    134.01 0.0 {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18}
    125.55 0.5 {1 2 3 4 5 6 7}
}

proc spare_sites {} {
    global spare_prefix spare_lattice
    set sites {}
    set row 0
    foreach {y offset columns} $spare_lattice {
        foreach column $columns {
            lappend sites [list ${spare_prefix}c${column}_r${row} [expr {13.46 + 18.284 * ($column + $offset)}] $y]
        }
        incr row
    }
    return $sites
}

# ------------------------------------------------------------ clock tree
# Release 2.0's tree builder put the even lanes' bank 2 gates, whose macro
# pins face a pin gap without rows, on branches up to four levels deeper
# than the other memory gates, so their macros were clocked 36 to 63 ps
# after the mean. A skew limit on the trees makes it balance them.
set clock_tree_options {-max_skew 20}

# ------------------------------------------------------------ routed Vt recovery
# The top's session times the lanes by their views, and flat timing reads
# paths into them a few ps worse, so it keeps more
set vt_setup_margin 30.0

# ------------------------------------------------------------ port buffers
# Sign-off limits the slew of scan_en's nets, held at 0 in this mode, as it
# does any other. On release 2.1's first top the BUFx2 port buffer's net to
# the eight lane branches read 0.332 ns at SS against 0.32, which the
# placement estimates of the tree stage's repair did not show, so the port
# takes a stronger buffer.
set port_buffer_cells {scan_en BUFx6f_ASAP7_75t_R}
