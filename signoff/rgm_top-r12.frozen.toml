# ============================================================================
# rgm_top-r12.frozen.toml: what the release 1.2 ECO keeps
# ============================================================================
# Written by scripts/eco_frozen.py from the ECO's list of changes
# (rgm_top_eco/eco_changes.txt). The build compares its own list with this
# file and fails where they differ.

# The cells of release 1.1's old read and interrupt cones that the ECO
# removed (129), the new registers, which are the only new sinks
# of the clock tree (14), the new port, and the pins whose
# neighbour on their edge is now that port
[frozen]
start  = "$build/rgm_top/9_route.def"
keep   = ["placement", "outline", "clock_tree", "pins", "pin_order"]
except = [
    '_16705_',
    '_16706_',
    '_16718_',
    '_16719_',
    '_16720_',
    '_16721_',
    '_16722_',
    '_16723_',
    '_16725_',
    '_16726_',
    '_16727_',
    '_16728_',
    '_16729_',
    '_16730_',
    '_16736_',
    '_16737_',
    '_16738_',
    '_16739_',
    '_16744_',
    '_16745_',
    '_16750_',
    '_16751_',
    '_16754_',
    '_16756_',
    '_16757_',
    '_16774_',
    '_16778_',
    '_16781_',
    '_16784_',
    '_16787_',
    '_16788_',
    '_16790_',
    '_16791_',
    '_16792_',
    '_16793_',
    '_16794_',
    '_16796_',
    '_16797_',
    '_16798_',
    '_16799_',
    '_16804_',
    '_16807_',
    '_16810_',
    '_16813_',
    '_16814_',
    '_16815_',
    '_16816_',
    '_16817_',
    '_16818_',
    '_16820_',
    '_16821_',
    '_16822_',
    '_16823_',
    '_16836_',
    '_16841_',
    '_16849_',
    '_16856_',
    '_16857_',
    '_16858_',
    '_16862_',
    '_16867_',
    '_16868_',
    '_16874_',
    '_16875_',
    '_16876_',
    'rebuffer10063',
    'rebuffer10064',
    'rebuffer10072',
    'rebuffer2529',
    'rebuffer2530',
    'rebuffer2531',
    'rebuffer2532',
    'rebuffer2535',
    'rebuffer2536',
    'rebuffer2537',
    'rebuffer2538',
    'rebuffer2797',
    'rebuffer2798',
    'rebuffer2885',
    'rebuffer2886',
    'rebuffer2887',
    'rebuffer2888',
    'rebuffer2889',
    'rebuffer2891',
    'rebuffer3152',
    'rebuffer3153',
    'rebuffer3155',
    'rebuffer3157',
    'rebuffer3158',
    'rebuffer3159',
    'rebuffer3160',
    'rebuffer3161',
    'rebuffer3162',
    'rebuffer3163',
    'rebuffer3164',
    'rebuffer3165',
    'rebuffer3166',
    'rebuffer3253',
    'rebuffer3255',
    'rebuffer3256',
    'rebuffer3258',
    'rebuffer3259',
    'rebuffer3261',
    'rebuffer3606',
    'rebuffer3607',
    'rebuffer3608',
    'rebuffer3609',
    'rebuffer3610',
    'rebuffer3611',
    'rebuffer3884',
    'rebuffer3885',
    'rebuffer3886',
    'rebuffer3887',
    'rebuffer3888',
    'rebuffer3889',
    'rebuffer3890',
    'rebuffer3891',
    'rebuffer3892',
    'rebuffer3893',
    'rebuffer3894',
    'rebuffer3895',
    'rebuffer6949',
    'rebuffer7327',
    'rebuffer7328',
    'rebuffer7329',
    'rebuffer7580',
    'rebuffer8378',
    'rebuffer9276',
    'rebuffer9279',
    'u_regs.irq$_SDFF_PP0_',
    'u_regs.irq_en\[0\]$_SDFF_PP0_',
    'u_regs.irq_en\[1\]$_SDFF_PP0_',
    'u_regs.irq_en\[2\]$_SDFF_PP0_',
    'u_regs.irq_en\[3\]$_SDFF_PP0_',
    'u_regs.irq_en\[4\]$_SDFF_PP0_',
    'u_regs.lane_clear_late\[0\]$_SDFF_PP0_',
    'u_regs.lane_clear_late\[1\]$_SDFF_PP0_',
    'u_regs.lane_clear_late\[2\]$_SDFF_PP0_',
    'u_regs.lane_clear_late\[3\]$_SDFF_PP0_',
    'u_regs.lane_clear_late\[4\]$_SDFF_PP0_',
    'u_regs.lane_clear_late\[5\]$_SDFF_PP0_',
    'u_regs.lane_clear_late\[6\]$_SDFF_PP0_',
    'u_regs.lane_clear_late\[7\]$_SDFF_PP0_',
    'irq',
    'div_phase[1]',
]
reason = "a functional ECO on the routed release 1.1 top: the removed cells are the dead gates of the replaced cones, the registers are the ECO's new flops on existing clk_div2 leaves, and irq is the new port beside the AXI4-Lite pins"
