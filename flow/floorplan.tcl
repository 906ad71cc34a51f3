# VIEWS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
suppress_message STA 1212
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(OUT)/synth.v
link_design $::env(DESIGN)

# CELL AREA
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The die and core are fixed numbers (flow/config.mk), set at RTL freeze from the frozen netlist; the area
# above only records what this netlist takes of them. The die's sides are whole numbers of 0.432 um (sites
# and M5 tracks) and of 0.27 um rows, and so are the core ring's widths. The bottom ring is on the M4
# tracks too, for the SRAMs that stand on the core's edge.
set die_w $::env(DIE_WIDTH_UM)
set die_h $::env(DIE_HEIGHT_UM)
set margin_x $::env(CORE_MARGIN_X_UM)
set margin_y $::env(CORE_MARGIN_Y_UM)
foreach {value step} [list $die_w 0.432 $margin_x 0.432 $die_h 0.27 $margin_y 0.27 $margin_y 0.048] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        error "outline figure $value is not a whole number of $step um steps"
    }
}
set width [expr {$die_w - 2 * $margin_x}]
set height [expr {$die_h - 2 * $margin_y}]
initialize_floorplan \
    -site $::env(SITE) \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$die_w - $margin_x}] [expr {$die_h - $margin_y}]]
source $::env(MAKE_TRACKS)

# RECORD
set report [open $::env(OUT)/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "die_width_um %.3f" $die_w]
puts $report [format "die_height_um %.3f" $die_h]
puts $report [format "die_area_um2 %.1f" [expr {$die_w * $die_h}]]
puts $report [format "core_width_um %.3f" $width]
puts $report [format "core_height_um %.3f" $height]
puts $report [format "die_aspect %.4f" [expr {$die_h / $die_w}]]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($width * $height)}]]
close $report

write_db $::env(OUT)/2_1_floorplan.odb
