set database $::env(OUT)/5_3_eco_route.odb
source flow/load.tcl
set out $::env(OUT)

set block [ord::get_db_block]
source flow/net_names.tcl

# SUPPLY PINS
# global_connect skips instances marked do-not-touch, which the clock trunk's buffers are, so their VDD
# and VSS pins would stay off the supply nets in the netlist, the DEF and the GDS's netlist view, even
# though their rails abut the rows' rails. Each such pin is connected here, and the stage stops if any
# supply pin is left without a net.
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set connected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {![dict exists $supply_nets $type] || [$iterm getNet] ne "NULL"} {
            continue
        }
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect [dict get $supply_nets $type]
        $inst setDoNotTouch $touch
        incr connected
    }
}
puts "supply pins connected past global_connect: $connected"
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[dict exists $supply_nets [[$iterm getMTerm] getSigType]] && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

# VIEWS
# The database and the DEF are written ahead of the extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v
write_abstract_lef -bloat_occupied_layers $out/final.lef

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
read_spef $out/final.spef

# TIMING AT THE AGED SLOW CORNER
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $out/final_setup_paths.txt
set report [open $out/final_timing.txt w]
puts $report "setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $report "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
close $report
