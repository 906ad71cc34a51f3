set database $::env(OUT)/3_2_scan_chains.odb
source flow/load.tcl

# CLOCK MARGIN
# Clocks are ideal until the tree is built, so setup carries an allowance for its skew.
set_clock_uncertainty -setup [expr {30 + $::env(CLOCK_SKEW_MARGIN_PS)}] [all_clocks]

# PORT BUFFERS AND ELECTRICAL REPAIR
# scan_en is held constant in both modes, and constant nets get neither a port buffer nor a tree. Its case
# analysis is lifted while they are built, or its 24,000 loads would hang on the port.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 85
detailed_placement

# ELECTRICAL CLEAN-UP
# Sizing and legalization leave some nets over the transition limit, so repair_design runs once more. The
# scan enable's case analysis is lifted for it as well: the gate copies made by the setup repair hang on
# the scan enable nets, which a constant leaves unrepaired (349 ps at their SE pins in run 36).
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set out $::env(OUT)
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $out/3_place_paths.txt
report_checks -path_delay max -format end -group_path_count 200 > $out/3_place_endpoints.txt

# DEPTH OF THE WORST PATHS
# Logic and buffers are counted apart, and the length is the Manhattan distance from cell to cell.
set report [open $out/3_place_depth.txt w]
puts $report "slack_ps logic buffers length_um startpoint endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1] {
    # The path's pins run from the endpoint back through the clock network, so the launching register
    # is the last flop or SRAM on the way.
    set pins [[$path_end path] pins]
    set start [expr {[llength $pins] - 1}]
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set pin [lindex $pins $index]
        if {![$pin is_top_level_port] && [regexp {^(SDFH|DFF|fakeram)} [[[$pin instance] cell] name]]} {
            set start $index
        }
    }
    set logic 0
    set buffers 0
    set length 0
    set previous {}
    foreach pin [lrange $pins 0 $start] {
        if {![$pin is_driver] || [$pin is_top_level_port]} {
            continue
        }
        if {[regexp {^(BUF|HB)} [[[$pin instance] cell] name]]} { incr buffers } else { incr logic }
        set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
        if {[llength $previous]} {
            incr length [expr {abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
        }
        set previous $location
    }
    puts $report [format "%.1f %d %d %.0f %s %s" [sta::time_sta_ui [$path_end slack]] $logic $buffers \
        [expr {$length / 1000.0}] [get_full_name [lindex $pins $start]] [get_full_name [lindex $pins 0]]]
}
close $report

# THRESHOLD FLAVOURS
# Counted from the cell names' last letters.
set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
        incr cells
    }
}

set report [open $out/3_place_timing.txt w]
puts $report [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "setup_violations %d" [sta::endpoint_violation_count max]]
puts $report [format "max_slew_violations %d" [sta::max_slew_violation_count]]
puts $report [format "max_capacitance_violations %d" [sta::max_capacitance_violation_count]]
puts $report [format "cells %d" $cells]
dict for {flavour count} $flavours {
    puts $report [format "cells_%svt_pct %.1f" $flavour [expr {100.0 * $count / $cells}]]
}
close $report
report_wns
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -violators

write_db $out/3_place.odb
