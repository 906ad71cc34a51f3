# ECO ON THE ROUTED DATABASE: TIMING EDITS
# The last transition, hold and setup misses are repaired here on the routed wires' own extraction, not
# by another run from placement. The edits are made in this session, which holds the timer; the nets
# that they touch lose their wires and get global routes, and flow/detail_route.tcl (stage 5_3_eco_route)
# routes them in a session of its own, as the router's memory needs. ECO_REPAIR names the repairs (slew, hold, setup).
set ::clock_tree_built 1
set database $::env(OUT)/5_route.odb
source flow/clock_load.tcl
set report [open $out/5_2_eco.txt w]

# PARASITICS OF THE ROUTED WIRES
# Fillers carry no signal and would only be moved by the legaliser. They go back in after the route.
# The extraction comes from flow/eco_extract.tcl, with the nets renamed the same way.
remove_fillers
source flow/net_names.tcl
# Each corner reads the extraction for itself: read once, the fast corner's hold was off by 6 ps.
read_spef -corner slow $out/5_2_eco_input.spef
read_spef -corner fast $out/5_2_eco_input.spef

proc eco_figures {label} {
    global report
    set line [format "%-14s setup_slow_ps %7.1f setup_tns_ns %8.2f hold_slow_ps %6.1f" $label \
                  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
                  [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]] / 1000.0}] \
                  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]]
    corner_derates fast
    append line [format " hold_fast_ps %6.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
    corner_derates slow
    # Transitions are counted with scan_en free, so that the scan enable nets count as in the shift mode.
    unset_case_analysis [get_ports scan_en]
    append line [format " slew_violations %d cap_violations %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    set_case_analysis 0 [get_ports scan_en]
    puts $report $line
    flush $report
}

# THE DATABASE BEFORE THE EDITS
# Each instance's master, location and orientation, so that the edits can be found afterwards.
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}
eco_figures "routed"
set before [placement_snapshot]
set start [clock seconds]

# EDITS
# Global routing runs incrementally across the edits, so that only the touched nets get new routes.
global_route -start_incremental
if {"slew" in $::env(ECO_REPAIR)} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_SLEW_MARGIN_PCT)
    set_case_analysis 0 [get_ports scan_en]
    eco_figures "after slew"
}
if {"setup" in $::env(ECO_REPAIR)} {
    # Sizing and threshold swaps only: a new buffer on a routed block needs room that the dense regions
    # don't have.
    repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
        -repair_tns $::env(ECO_SETUP_TNS_PCT) -max_passes $::env(ECO_SETUP_PASSES)
    eco_figures "after setup"
}
if {"hold" in $::env(ECO_REPAIR)} {
    # Under the slow role's larger late derate the fast corner's capture clocks read late, so its hold is
    # repaired with some pessimism (about 10 ps at 200 ps of insertion delay).
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
    eco_figures "after hold"
}

# LEGALISATION OF THE EDITED CELLS ONLY
# Unchanged cells are locked while the legaliser runs, so that only new and resized cells move.
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        incr resized
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net on a pin of a cell that is new, resized or moved loses its wire, so that the router
# connects it afresh to the pin's new shape and place.
set after [placement_snapshot]
set nets {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
        continue
    }
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        incr moved
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
# A net whose driver or loads changed without any cell moving (a removed buffer) is caught by the
# incremental global route, which reroutes it; its wire goes too.
set unrouted 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
global_route -end_incremental -congestion_report_file $out/5_2_eco_congestion.rpt
puts $report [format "instances added %d resized %d moved %d; nets unrouted %d; %d s" \
                  $added $resized $moved $unrouted [expr {[clock seconds] - $start}]]

close $report
write_db $out/5_2_eco.odb
