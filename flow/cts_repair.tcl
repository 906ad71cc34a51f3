set ::clock_tree_built 1
set database $::env(OUT)/4_3_setup.odb
source flow/clock_load.tcl
estimate_parasitics -placement

# HOLD REPAIR
if {"hold" in $::env(CTS_REPAIR)} {
    source flow/hold_fix.tcl
    set hold_cells 0
    set report [open $out/4_cts_hold_fix.txt w]
    fix_hold $::env(HOLD_CELL) $::env(CTS_HOLD_MARGIN_PS) 20 $::env(HOLD_CELL_DELAYS_PS) 3 -placement $report
    close $report
}
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $out/4_cts_setup_paths.txt
corner_derates fast
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $out/4_cts_hold_paths.txt
corner_derates slow
report_checks -path_delay min -corner slow -group_path_count 20 -digits 1 >> $out/4_cts_hold_paths.txt

# CLOCK TREE
set report [open $out/4_cts_clock.txt w]
puts $report "# skew and latency at both corners"
close $report
report_clock_skew -setup -digits 1 >> $out/4_cts_clock.txt
report_clock_skew -hold -digits 1 >> $out/4_cts_clock.txt
report_clock_latency -digits 1 >> $out/4_cts_clock.txt

# Clock pin transition is held to the SDC's 60 ps at every register, clock gate and SRAM. The figure is
# the worst of the two corners.
set worst 0
set worst_pin {}
set clock_pins [concat [get_pins */CLK] [get_pins */clk]]
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
set report [open $out/4_cts_clock.txt a]
puts $report [format "\nmax_clock_pin_slew_ps %.1f at %s (limit 60, %d pins)" $worst $worst_pin [llength $clock_pins]]
close $report

# PORT REGISTERS
# The registers that ports reach, or that reach an output, against the mean arrival of every register
# at each corner. The arrival is midway between early and late, as the SDC's port budgets count it.
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "scan_en"} {
        lappend inputs $port
    }
}
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
        dict set port_cells [get_full_name [$pin instance]] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
        dict set port_cells [get_full_name [$pin instance]] 1
    }
}
# Each corner's arrivals are read under its own role's derates.
set register_pins {}
set means {}
foreach corner {slow fast} {
    corner_derates $corner
    lassign [::clock_arrival::measure clk] clock corner_pins corner_means
    dict set means $corner [dict get $corner_means $corner]
    dict for {pin corners} $corner_pins {
        dict set register_pins $pin $corner [dict get $corners $corner]
    }
}
corner_derates slow
set period [sta::time_sta_ui [[sta::find_clock clk] period]]
set report [open $out/4_cts_ports.txt w]
puts $report [format "port_registers %d of %d registers, limit %.1f ps (5%% of the period)" \
    [dict size $port_cells] [dict size $register_pins] [expr {0.05 * $period}]]
dict for {corner mean} $means {
    set offsets {}
    dict for {pin corners} $register_pins {
        set name [get_full_name [$pin instance]]
        if {[dict exists $port_cells $name]} {
            lappend offsets [list [expr {[sta::time_sta_ui [dict get $corners $corner]] - [sta::time_sta_ui $mean]}] $name]
        }
    }
    set offsets [lsort -real -index 0 $offsets]
    set low [lindex $offsets 0 0]
    set high [lindex $offsets end 0]
    puts $report [format "%s mean_arrival_ps %.1f port_offset_ps %.1f to %.1f spread_ps %.1f worst_ps %.1f" \
        $corner [sta::time_sta_ui $mean] $low $high [expr {$high - $low}] [expr {max(abs($low), abs($high))}]]
    foreach entry [concat [lrange $offsets 0 4] [lrange $offsets end-4 end]] {
        puts $report [format "  %7.1f %s" {*}$entry]
    }
}
close $report

# SLACK AND SIZE
set flavours [dict create R 0 L 0 SL 0]
set cells 0
set clock_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
        incr cells
    }
    if {[regexp {^(clock_|clkbuf|clkload)} [$inst getName]]} {
        incr clock_buffers
    }
}
set report [open $out/4_cts_timing.txt w]
foreach corner {slow fast} {
    corner_derates $corner
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        puts $report [format "%s_%s_wns_ps %.1f" $check $corner [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
        puts $report [format "%s_%s_tns_ps %.0f" $check $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
foreach corner {slow fast} {
    corner_derates $corner
    set failing [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    puts $report [format "hold_violations_%s %d" $corner [llength $failing]]
}
corner_derates slow
puts $report [format "setup_violations %d" [sta::endpoint_violation_count max]]
puts $report [format "max_slew_violations %d" [sta::max_slew_violation_count]]
puts $report [format "cells %d" $cells]
puts $report [format "clock_tree_cells %d" $clock_buffers]
dict for {flavour count} $flavours {
    puts $report [format "cells_%svt_pct %.1f" $flavour [expr {100.0 * $count / $cells}]]
}
close $report
report_design_area
report_check_types -max_slew -max_capacitance -violators

write_db $out/4_cts.odb
