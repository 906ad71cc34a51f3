read_db $::env(OUT)/2_4_tapcell.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M7 carry no supply: they are left to the clock trunk and the pin escape.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default via arrays on V6 and V8 break the kit's cut spacing, so the cut pitch is widened on those stacks.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# Each SRAM's M4 supply pins are picked up by the M5 straps that cross it.
# Inside an SRAM's grid halo the core grid keeps its rails but drops their vias, and a rail that lies on
# the halo's edge kept no via either: in run 17 the VSS rail along the descriptor table's lower edge was
# fed from 40 um away, the worst point of the VSS drop. Half a row less than the placement halo puts the
# grid halo's edge between two rails, so the rail of the last row of cells keeps its vias.
set sram_grid_halo [expr {$::env(MACRO_HALO_UM) - 0.135}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram7_64x256 fakeram7_256x34} \
    -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $::env(OUT)/2_5_pdn.odb
