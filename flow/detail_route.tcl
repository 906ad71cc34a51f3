set database $::env(OUT)/5_1_grt.odb
set ::clock_tree_built 1
source flow/clock_load.tcl

# DETAILED ROUTE
# The global routes are kept in the database, so the router needs no guide file.
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global routes"
}
detailed_route \
    -output_drc $out/5_route_drc.rpt \
    -output_maze $out/5_route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
# FILL
# Fillers and decaps go in after detailed routing. Placed before it, their 140,000 instances took the
# router's memory past the machine's 47 GB in run 10. Each threshold flavour has its own implant layer, so
# a gap takes the filler of its neighbours' flavour.
filler_placement {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L \
    DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $out/5_route.odb

# REPORTS
# ASAP7's technology file has no antenna rules, so check_antennas has nothing to find here.
check_antennas -report_file $out/5_route_antenna.rpt
estimate_parasitics -global_routing
set report [open $out/5_route_timing.txt w]
puts $report "setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $report "hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
close $report
