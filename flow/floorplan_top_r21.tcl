# ============================================================================
# floorplan_top_r21.tcl: release 1.1's top floorplan with spare islands
# ============================================================================

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] floorplan_top_r11.tcl]

# ------------------------------------------------------------ spares
write_spare_settings [place_spares [spare_sites]]

save_stage 1_floorplan
