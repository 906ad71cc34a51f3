set database $::env(OUT)/2_6_scan.odb
source flow/load.tcl

# CLOCK MARGIN
# Clocks are ideal until the tree is built, so setup carries an allowance for its skew.
set_clock_uncertainty -setup [expr {30 + $::env(CLOCK_SKEW_MARGIN_PS)}] [all_clocks]

# PIN EDGE
# A blockage with a density limit keeps global placement from packing cells against the pins beside the
# observe ports (flow/config.mk, PIN_EDGE_REGION_UM). The legaliser takes such a blockage as a full one,
# and the port buffers must stand beside their pins, so it is removed once the cells are spread.
create_blockage -region $::env(PIN_EDGE_REGION_UM) -max_density $::env(PIN_EDGE_MAX_DENSITY_PCT)

# GLOBAL PLACEMENT
# Timing-driven mode is left off: at 119,000 instances its rebuffering ran for over 20 minutes without
# finishing, against under 4 minutes for the whole routability-driven run. Timing is repaired after it.
global_placement \
    -routability_driven \
    -density $::env(PLACE_DENSITY) \
    -pad_left 1 \
    -pad_right 1

set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != 1} {
    error "expected one pin edge blockage to remove, found $removed"
}

estimate_parasitics -placement
report_wns
report_tns

write_db $::env(OUT)/3_1_global_place.odb
