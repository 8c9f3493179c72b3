# ============================================================================
# rgm_lane_r20.tcl: lane settings of release 2.0
# ============================================================================

# The release 1.1 outline's settings, unchanged
source [file join [file dirname [info script]] rgm_lane_r11.tcl]

# ------------------------------------------------------------ floorplan
# Release 1.1's outline in rows and sites, kept while the utilization holds
set held_outline           {296 988}
set held_outline_tolerance 0.01

# ------------------------------------------------------------ copied inputs
# The top drives several ssb_tone bits from one net, so the tone registers
# hold copies and the SSB multiplier's gates see inputs switch together.
# Flat timing of the top read the multiplier's worst path 99 ps (about 15%)
# slower than the lane alone, so repair here meets it with that derate.
set copy_registers {ssb_tone_pin* u_ssb_mult.tone_queue*}
set copy_derate    [expr {1.05 * 1.15}]
