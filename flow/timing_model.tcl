# One corner a session: with several loaded, the fast view would get the slow clock-to-output.
set corner $::env(MODEL_CORNER)
set work $::env(MODEL_DIR)
suppress_message STA 1212
foreach lib [concat $::env(MODEL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# TIMING_VIEW leaves out the port driver, which write_timing_model would count into every arc.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $::env(MODEL_ROLE)
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
sta::worst_slack_cmd max

# DERATED PORT FIGURES
# write_timing_model sets the derates aside while it times the ports, so its setup, hold and
# clock-to-output values are those of an underated block. The same figures are taken here with the
# derates in place, and flow/timing_model_derate.py writes them into the model.
proc port_pins {} {
    set pins {}
    set iterator [[sta::top_instance] pin_iterator]
    while {[$iterator has_next]} {
        lappend pins [$iterator next]
    }
    $iterator finish
    return $pins
}

# An untimed port reads INF, which Tcl takes for a number.
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# The model's check value is the data delay less the clock latency plus the register's own setup or
# hold time. With no clock path shared by an input and its register, this is the period less the setup
# uncertainty, the port arrival and the slack for setup, and the port arrival less the hold uncertainty
# and the slack for hold. Both constants come from one timed path, which is read before the next
# search frees it.
set reference [get_ports fill_valid]
set setup_end [lindex [find_timing_paths -from $reference -path_delay max -sort_by_slack] 0]
if {$setup_end eq ""} {
    error "no timed setup path from fill_valid, so the check constants are unknown"
}
set setup_window [expr {[$setup_end data_required_time] - [$setup_end target_clk_delay] + [$setup_end margin]}]
set hold_end [lindex [find_timing_paths -from $reference -path_delay min -sort_by_slack] 0]
if {$hold_end eq ""} {
    error "no timed hold path from fill_valid, so the check constants are unknown"
}
set hold_window [expr {[$hold_end data_required_time] - [$hold_end target_clk_delay] - [$hold_end margin]}]
set setup_window [sta::time_sta_ui $setup_window]
set hold_window [sta::time_sta_ui $hold_window]

set figures [open $work/figures_$corner.tsv w]
puts $figures "# port\tdirection\ttransition\tarrival_max\tarrival_min\tslack_max\tslack_min\tsetup\thold\tload"
puts $figures "# setup window $setup_window ps, hold uncertainty $hold_window ps"
foreach pin [port_pins] {
    set name [get_full_name $pin]
    set direction [sta::pin_direction $pin]
    if {$name eq "clk"} {
        continue
    }
    set load -
    if {$direction eq "output"} {
        set port [get_ports $name]
        set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
        set load [sta::capacitance_sta_ui $load]
    }
    foreach transition {rise fall} {
        set arrival_max [get_property $pin arrival_max_$transition]
        set arrival_min [get_property $pin arrival_min_$transition]
        set slack_max [get_property $pin slack_max_$transition]
        set slack_min [get_property $pin slack_min_$transition]
        set setup -
        set hold -
        if {$direction eq "input" && [finite $slack_max]} {
            set setup [expr {$setup_window - $arrival_max - $slack_max}]
        }
        if {$direction eq "input" && [finite $slack_min]} {
            set hold [expr {$arrival_min - $hold_window - $slack_min}]
        }
        puts $figures [join [list $name $direction $transition $arrival_max $arrival_min $slack_max $slack_min $setup $hold $load] \t]
    }
}
close $figures

# CLOCK LATENCY
report_clock_latency -include_internal_latency > $work/latency_$corner.txt

# TOOL MODEL
write_timing_model -library_name bulkhead_ipf_$corner $work/tool_$corner.lib
