# ============================================================================
# edits.tcl: release 2.2 buffer tags on spare cells of release 2.1
# ============================================================================

# An accepted strobe that takes buffer b empties it. In the start, each
# tag's next state is the inverse of an AO221 whose two product terms both
# read the tag's own QN, the hold term. The change feeds those two pins
# with QN | use_b in place of QN, which holds the tag only while the
# strobe does not take it:
#   use_0 = accept & ready & !id_seen[0],  use_1 = accept & ready & id_seen[0]
# Island c4_r3 stands 2 um from both tags and from the ready gate.

# ------------------------------------------------------------ start nets
set filled0     [eco_cell {u_seq.buffer_filled[0]$_SDFFE_PP0P_}]
set filled1     [eco_cell {u_seq.buffer_filled[1]$_SDFFE_PP0P_}]
set id_seen0    [eco_cell {u_seq.id_seen[0]$_SDFF_PP0_}]
set use_default [eco_cell {u_seq.use_default$_SDFFE_PP1P_}]

# The tags' next-state gates
foreach b {0 1} {
    set flop [set filled$b]
    set inverter [eco_driver [eco_net_of $flop D]]
    eco_expect $inverter INVx* "inverter ahead of the tag's D"
    set gate($b) [eco_driver [eco_net_of $inverter A]]
    eco_expect $gate($b) AO221x* "tag's next-state gate"
    set qn($b) [eco_net_of $flop QN]
    foreach pin {A1 B1} {
        if {[eco_net_of $gate($b) $pin] ne $qn($b)} {
            error "ECO: [$gate($b) getName]/$pin does not read the tag's QN"
        }
    }
}

# use_default takes !ready when accept is set: the inverse of an AO32 whose
# first product term is ready & not-in-reset & accept
set inverter [eco_driver [eco_net_of $use_default D]]
eco_expect $inverter INVx* "inverter ahead of use_default's D"
set select [eco_driver [eco_net_of $inverter A]]
eco_expect $select AO32x* "use_default's next-state gate"
set ready  [eco_source [eco_net_of $select A1]]
set accept [eco_source [eco_net_of $select A3]]
eco_expect [eco_driver $ready] AND4x* "identity compare of buffer_ready"
eco_expect [eco_driver $accept] AND2x* "accept gate"
set id_low_n [eco_net_of $id_seen0 QN]

# ------------------------------------------------------------ spare gates
set taken_n  [eco_spare spare_c4_r3_nand20]
set taken    [eco_spare spare_c4_r3_inv0]
set use1     [eco_spare spare_c4_r3_nor20]
set hold1_n  [eco_spare spare_c4_r3_nor21]
set hold1    [eco_spare spare_c4_r3_inv1]
set use0_n   [eco_spare spare_c4_r3_nand21]
set filled0_q [eco_spare spare_c4_r3_inv2]
set hold0    [eco_spare spare_c4_r3_nand22]

# !(accept & ready)
set net_taken_n [eco_new_net r22_taken_n]
eco_connect $taken_n A $accept
eco_connect $taken_n B $ready
eco_connect $taken_n Y $net_taken_n

# Buffer 1: QN | (accept & ready & id_seen[0])
set net_use1 [eco_new_net r22_use1]
eco_connect $use1 A $net_taken_n
eco_connect $use1 B $id_low_n
eco_connect $use1 Y $net_use1

set net_hold1_n [eco_new_net r22_hold1_n]
eco_connect $hold1_n A $qn(1)
eco_connect $hold1_n B $net_use1
eco_connect $hold1_n Y $net_hold1_n

set net_hold1 [eco_new_net r22_hold1]
eco_connect $hold1 A $net_hold1_n
eco_connect $hold1 Y $net_hold1

# Buffer 0: !(q & !(accept & ready & !id_seen[0]))
set net_taken [eco_new_net r22_taken]
eco_connect $taken A $net_taken_n
eco_connect $taken Y $net_taken

set net_use0_n [eco_new_net r22_use0_n]
eco_connect $use0_n A $net_taken
eco_connect $use0_n B $id_low_n
eco_connect $use0_n Y $net_use0_n

set net_filled0_q [eco_new_net r22_filled0_q]
eco_connect $filled0_q A $qn(0)
eco_connect $filled0_q Y $net_filled0_q

set net_hold0 [eco_new_net r22_hold0]
eco_connect $hold0 A $net_filled0_q
eco_connect $hold0 B $net_use0_n
eco_connect $hold0 Y $net_hold0

# ------------------------------------------------------------ hold terms
foreach pin {A1 B1} {
    eco_connect $gate(0) $pin $net_hold0
    eco_connect $gate(1) $pin $net_hold1
}
