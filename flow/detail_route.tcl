# DETAILED ROUTE
# The router needs no timing, so the session reads only the database: the libraries and the timer of
# 190,000 instances would take memory that the router needs. Timing on the routed wires comes from
# flow/final.tcl, with extracted parasitics. The script serves two stages, named by ROUTE_STAGE: the
# route of the global routes (5_route, from 5_1_grt.odb) and the ECO's route (5_3_eco_route, from
# 5_2_eco.odb), which keeps the wires of the untouched nets and routes the rest.
set out $::env(OUT)
set stage $::env(ROUTE_STAGE)
set source [dict get {5_route 5_1_grt 5_3_eco_route 5_2_eco} $stage]
read_db $out/$source.odb

# The global routes are kept in the database, so the router needs no guide file.
if {![grt::have_routes]} {
    error "$source.odb holds no global routes"
}
# M8 and M9 carry the supply grid only. DRT_END_ITER bounds the router's passes; what is left after them
# stands in the DRC report and in the sign-off routing check.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# On a routed database (the ECO's, whose fillers flow/eco.tcl took out) the router starts from the wires
# it finds and reroutes what is unrouted or in violation.
detailed_route \
    -droute_end_iter $::env(DRT_END_ITER) \
    -output_drc $out/${stage}_drc.rpt \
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
write_db $out/$stage.odb

# REPORTS
# ASAP7's technology file has no antenna rules, so check_antennas has nothing to find here.
check_antennas -report_file $out/${stage}_antenna.rpt
set violations 0
if {[file exists $out/${stage}_drc.rpt]} {
    set report [open $out/${stage}_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $report
}
set report [open $out/${stage}_summary.txt w]
puts $report "drc_violations $violations"
puts $report "instances [llength [[ord::get_db_block] getInsts]]"
close $report
