# CHECK_MODEL times setup; CHECK_EARLY_MODEL, when given, times hold.
if {[info exists ::env(CHECK_EARLY_MODEL)]} {
    read_liberty -max $::env(CHECK_MODEL)
    read_liberty -min $::env(CHECK_EARLY_MODEL)
} else {
    read_liberty $::env(CHECK_MODEL)
}
read_verilog $::env(CHECK_WRAPPER)
link_design handoff_top

# FLAT FIGURES
set figures [open $::env(CHECK_FIGURES)]
set rows {}
while {[gets $figures line] >= 0} {
    if {[regexp {^# setup window ([-\d.e]+) ps, hold uncertainty ([-\d.e]+) ps} $line -> setup_window hold_window]} {
        continue
    }
    if {[string match "#*" $line]} {
        continue
    }
    lappend rows [split $line \t]
}
close $figures
if {![info exists setup_window]} {
    error "$::env(CHECK_FIGURES) gives no setup window"
}

# CLOCK
# The wrapper's period is the flat period less the setup uncertainty, so that the model's slack lines
# up with the flat slack without a second copy of either. The clock must be propagated: on an ideal
# clock the timer takes the model's clock tree delay off its check and clock-to-output values.
create_clock -name clk -period $setup_window [get_ports clk]
set_clock_uncertainty -hold $hold_window [get_clocks clk]
set_propagated_clock [get_clocks clk]

# PORTS AT THE FLAT ARRIVALS AND REQUIRED TIMES
foreach row $rows {
    lassign $row name direction transition arrival_max arrival_min slack_max slack_min setup hold load
    set port [get_ports $name]
    if {$direction eq "input" && $setup ne "-"} {
        set_input_delay -add_delay -$transition -max $arrival_max -clock clk $port
    }
    if {$direction eq "input" && $hold ne "-"} {
        set_input_delay -add_delay -$transition -min $arrival_min -clock clk $port
    }
    if {$direction eq "output"} {
        set_output_delay -add_delay -$transition -max [expr {$setup_window - $arrival_max - $slack_max}] -clock clk $port
        set_output_delay -add_delay -$transition -min [expr {$hold_window - $arrival_min + $slack_min}] -clock clk $port
        set_load $load $port
    }
}

# MODEL SLACK
sta::worst_slack_cmd max
set result [open $::env(CHECK_OUT) w]
puts $result "# port\tdirection\ttransition\tarrival_max\tarrival_min\tslack_max\tslack_min"
foreach row $rows {
    lassign $row name direction transition
    set pin [sta::find_pin $name]
    set values {}
    foreach property [list arrival_max_$transition arrival_min_$transition slack_max_$transition slack_min_$transition] {
        lappend values [get_property $pin $property]
    }
    puts $result [join [concat [list $name $direction $transition] $values] \t]
}
close $result
