# ============================================================================
# floorplan_lane_r21.tcl: release 2.0's lane floorplan with spare islands
# ============================================================================

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] floorplan_lane_r20.tcl]

# ------------------------------------------------------------ spares
set placed_islands [place_spares [spare_sites]]
if {$placed_islands != $spare_islands} {
    error "$placed_islands spare islands placed, $spare_islands counted in the outline"
}
write_spare_settings $placed_islands

save_stage 1_floorplan
