set database $::env(OUT)/4_cts.odb
set ::clock_tree_built 1
source flow/clock_load.tcl

# ROUTING LAYERS
# Signals use M2 to M7, and M8 and M9 carry power only. flow/clock_layers.tcl, read with the libraries,
# keeps the nets above the leaf buffers on M6 and M7.
set_global_routing_layer_adjustment M2-M5 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M6-M7 $::env(CLOCK_LAYER_ADJUSTMENT)

# GLOBAL ROUTE
# In run 10 the router was still removing overflow after 40 minutes and more than 17 extra iterations, so
# it stops after GRT_CONGESTION_ITERATIONS and leaves what remains to the detailed router, which reports it.
global_route \
    -guide_file $::env(OUT)/5_route.guide \
    -congestion_report_file $::env(OUT)/5_1_congestion.rpt \
    -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    -allow_congestion \
    -verbose
estimate_parasitics -global_routing
set out $::env(OUT)
set report [open $out/5_1_grt_repair.txt w]
puts $report [format "before repair: setup wns %.1f ps, hold wns %.1f ps (slow role), slew violations %d" \
                  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
                  [sta::max_slew_violation_count]]
flush $report

# REPAIR ON GLOBAL-ROUTE PARASITICS
# The wires of global route are longer than the tree stage's estimates, most on nets that the router
# takes round a crowded region, so slew and hold are repaired again here. The repairs run between
# -start_incremental and -end_incremental, so that the router reroutes only the nets that they touch; in
# run 10 a repair without that rerouted the whole design after every repeater and had not finished after
# 50 minutes. GRT_REPAIR names the repairs (slew, hold).
source flow/hold_fix.tcl
set ::hold_cells 0
if {"slew" in $::env(GRT_REPAIR)} {
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    # Run 42 left 107 transition misses here and 4,296 on its routed wires, and the ECO's repair of them
    # added 2,944 buffers, whose routes tripled the router's violations. The margin leaves room for the
    # routed wires, so that the ECO sees few.
    repair_design -verbose -slew_margin $::env(GRT_SLEW_MARGIN_PCT) -cap_margin $::env(GRT_SLEW_MARGIN_PCT)
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/5_1_congestion_slew.rpt
    estimate_parasitics -global_routing
    puts $report [format "after slew repair: setup wns %.1f ps, hold wns %.1f ps, slew violations %d" \
                      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
                      [sta::max_slew_violation_count]]
    flush $report
}
if {"hold" in $::env(GRT_REPAIR)} {
    for {set round 1} {$round <= $::env(GRT_HOLD_ROUNDS)} {incr round} {
        global_route -start_incremental
        # One round of chains a routing pass: the new nets have no global route until -end_incremental.
        fix_hold $::env(HOLD_CELL) $::env(CTS_HOLD_MARGIN_PS) 20 $::env(HOLD_CELL_DELAYS_PS) 1 -placement $report route_hold
        global_route -end_incremental -congestion_report_file $out/5_1_congestion_hold.rpt
        estimate_parasitics -global_routing
        puts $report [format "after hold round %d: setup wns %.1f ps, hold wns %.1f ps (slow role), cells added %d" \
                          $round [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $::hold_cells]
        flush $report
    }
}
close $report
report_wns -digits 1
report_tns -digits 1

report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $out/5_1_grt_setup_paths.txt
# Each corner is read under its own role's derates.
set report [open $out/5_1_grt_timing.txt w]
foreach corner {slow fast} {
    corner_derates $corner
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        puts $report [format "%s_%s_wns_ps %.1f" $check $corner [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
        puts $report [format "%s_%s_tns_ps %.0f" $check $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    report_checks -path_delay min -corner $corner -group_path_count 20 -digits 1 > $out/5_1_grt_hold_paths_$corner.txt
}
corner_derates slow
close $report
write_db $out/5_1_grt.odb
