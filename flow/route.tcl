set database $::env(OUT)/4_cts.odb
set ::clock_tree_built 1
source flow/clock_load.tcl

# ROUTING LAYERS
# Signals use M2 to M7, and M8 and M9 carry power only. flow/clock_layers.tcl, read with the libraries,
# keeps the nets above the leaf buffers on M6 and M7.
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)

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
report_wns -digits 1
report_tns -digits 1

# Slew is repaired on the tree stage's estimates and not here. On global-route parasitics every repeater
# that repair_design adds reroutes the design's dirty nets and recounts the overflow, and in run 10 that
# repair had not finished after 50 minutes.

set out $::env(OUT)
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
