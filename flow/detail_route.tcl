# DETAILED ROUTE
# The router needs no timing, so the session reads only the database: the libraries and the timer of
# 190,000 instances would take memory that the router needs. Timing on the routed wires comes from
# flow/final.tcl, with extracted parasitics.
set out $::env(OUT)
read_db $out/5_1_grt.odb

# The global routes are kept in the database, so the router needs no guide file.
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global routes"
}
# M8 and M9 carry the supply grid only. DRT_END_ITER bounds the router's passes; what is left after them
# stands in the DRC report and in the sign-off routing check.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
    -droute_end_iter $::env(DRT_END_ITER) \
    -output_drc $out/5_route_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1

# FILL
# Fill goes in after detailed routing: placed before it, fillers and decaps (140,000 instances) took the
# router's memory past the machine's 47 GB in run 10. After routing only fillers go in, which carry the
# rails and the implant alone. The kit's decap cells have first-metal shapes of their own that can break
# spacing to the router's wires, so the block has no decap cells. Each threshold flavour has its own
# implant layer, so a gap takes the filler of its neighbours' flavour.
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $out/5_route.odb

# REPORTS
# ASAP7's technology file has no antenna rules, so check_antennas has nothing to find here.
check_antennas -report_file $out/5_route_antenna.rpt
set violations 0
if {[file exists $out/5_route_drc.rpt]} {
    set report [open $out/5_route_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $report
}
set report [open $out/5_route_summary.txt w]
puts $report "drc_violations $violations"
puts $report "instances [llength [[ord::get_db_block] getInsts]]"
close $report
