set database $::env(CLOCK_DATABASE)
source flow/clock_load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# BUDGETS
# Insertion delay, spread and gate offset are the specification's (Clocking, "Insertion delay and skew
# budget"). The clock pin transition limit is the SDC's own.
set latency_budget $::env(CLOCK_LATENCY_BUDGET_PS)
set spread_budget $::env(CLOCK_SPREAD_BUDGET_PS)
set offset_budget $::env(CLOCK_GATE_OFFSET_BUDGET_PS)
set sdc_file [open $::env(SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {set_max_transition -clock_path ([0-9.]+)} $sdc_text -> slew_limit]} {
    error "no clock transition limit in $::env(SDC)"
}

# PARASITICS
# A database that holds global routes is timed on them, any other on placement estimates.
set routed 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        set routed 1
        break
    }
}
if {$routed} {
    estimate_parasitics -global_routing
    set parasitics global_routing
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# CLOCK PINS
set flops {}
set gates {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[string match ICG* $cell]} {
        lappend gates $inst
    } elseif {[$master isBlock]} {
        lappend srams $inst
    } elseif {[$master isSequential]} {
        lappend flops $inst
    }
}
if {![llength $flops] || ![llength $gates]} {
    error "no registers or no clock gates in $database"
}

proc clock_pin {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return [sta::find_pin [$inst getName]/$name]
        }
    }
    error "[$inst getName] has no clock pin"
}

# The latest rising arrival at the pin for one corner, in ps. A pin that the clock does not reach stops
# the script, since it would leave a register out of every figure.
proc late_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set latest {}
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] ne $corner || ![string match "*(clock prop)*" [$path tag]]} {
            continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq {} || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    if {$latest eq {}} {
        error "no propagated clock arrival at [get_full_name $pin] at the $corner corner"
    }
    return $latest
}

# Each corner is read under its own role's derates. The arrivals are searched lazily, so a full search is
# asked for first.
set arrivals {}
foreach corner {slow fast} {
    corner_derates $corner
    sta::worst_slack_cmd max
    foreach inst [concat $flops $gates $srams] {
        dict set arrivals $corner [$inst getName] [late_arrival [clock_pin $inst] $corner]
    }
}
corner_derates slow

proc statistics {values} {
    set count [llength $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / $count}]
    set square 0.0
    foreach value $values {
        set square [expr {$square + ($value - $mean) ** 2}]
    }
    set sorted [lsort -real $values]
    return [list $mean [lindex $sorted 0] [lindex $sorted end] [expr {sqrt($square / $count)}]]
}

set failures 0
set out_lines {}
proc note {line} {
    puts $line
    lappend ::out_lines $line
}
proc verdict {passed text} {
    if {$passed} {
        note "PASS $text"
    } else {
        note "FAIL $text"
        incr ::failures
    }
}

note "database $database, parasitics $parasitics"

# REGISTER INSERTION DELAY
foreach corner {slow fast} {
    set values {}
    foreach inst $flops {
        lappend values [dict get $arrivals $corner [$inst getName]]
    }
    lassign [statistics $values] mean low high deviation
    note [format "FIGURE register_latency_%s_ps mean %.1f min %.1f max %.1f spread %.1f sigma %.1f (%d flops)" \
              $corner $mean $low $high [expr {$high - $low}] $deviation [llength $values]]
    if {$corner eq "slow"} {
        set slow_mean $mean
        set slow_spread [expr {$high - $low}]
    }
}
set values {}
foreach inst $srams {
    lappend values [dict get $arrivals slow [$inst getName]]
}
if {[llength $values]} {
    lassign [statistics $values] mean low high
    note [format "FIGURE sram_latency_slow_ps mean %.1f min %.1f max %.1f (%d SRAMs)" $mean $low $high [llength $values]]
}
verdict [expr {$slow_mean <= $latency_budget}] \
    [format "register insertion delay at SS %.1f ps against a budget of %.1f ps" $slow_mean $latency_budget]
verdict [expr {$slow_spread <= $spread_budget}] \
    [format "register arrival spread at SS %.1f ps against a budget of %.1f ps" $slow_spread $spread_budget]

# TREE DEPTH
# The cells from the clock port to each flop, counted by walking up the drivers of its clock net: the trunk
# down to its taps, and every buffer, inverter and gate below them.
proc clock_depth {inst} {
    set trunk 0
    set below 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] of [$inst getName] has no driver"
        }
        set cell [$driver getInst]
        if {[regexp {^clock_(entry|spine|branch_|tap_|gate_tap_)} [$cell getName]]} {
            incr trunk
        } else {
            incr below
        }
        set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
        set net [$input getNet]
    }
    return [list $trunk $below]
}

set depths {}
foreach inst $flops {
    lassign [clock_depth $inst] trunk below
    dict lappend depths "$trunk $below" [dict get $arrivals slow [$inst getName]]
}
foreach key [lsort -command {apply {{a b} {expr {[lindex $a 1] - [lindex $b 1]}}}} [dict keys $depths]] {
    lassign [statistics [dict get $depths $key]] mean
    note [format "FIGURE clock_depth trunk %d below %d: %d flops, mean %.1f ps at SS" {*}$key \
              [llength [dict get $depths $key]] $mean]
}

# GATE TO REGISTER OFFSET
# A gate's registers are the flops that its output reaches through clock buffers and inverters. The
# offset is their mean arrival less the arrival at the gate's own clock pin, both late at SS.
proc gated_flops {gate} {
    set found {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|CKINV|HB|CLKBUF)} [$master getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set offsets {}
set gated 0
foreach gate $gates {
    set registers [gated_flops $gate]
    if {![llength $registers]} {
        continue
    }
    set sum 0.0
    foreach inst $registers {
        set sum [expr {$sum + [dict get $arrivals slow [$inst getName]]}]
    }
    set gate_arrival [dict get $arrivals slow [$gate getName]]
    set offset [expr {$sum / [llength $registers] - $gate_arrival}]
    lappend offsets [list $offset [$gate getName] [llength $registers] $gate_arrival]
    incr gated [llength $registers]
}
set offsets [lsort -real -decreasing -index 0 $offsets]
set over 0
foreach entry $offsets {
    if {[lindex $entry 0] > $offset_budget} {
        incr over
    }
}
lassign [statistics [lmap entry $offsets {lindex $entry 0}]] mean low high
note [format "FIGURE gate_offset_slow_ps mean %.1f min %.1f max %.1f (%d gates over %d flops, %d over %.1f ps)" \
          $mean $low $high [llength $offsets] $gated $over $offset_budget]
foreach entry [lrange $offsets 0 4] {
    note [format "  %7.1f ps %s (%d flops, clock pin at %.1f ps)" {*}$entry]
}
verdict [expr {$over == 0}] [format "largest gate to register offset at SS %.1f ps against a budget of %.1f ps" \
                                  $high $offset_budget]

# CLOCK PIN TRANSITION
# The worst of the two loaded corners, at every flop, gate and SRAM clock pin.
set worst 0.0
set worst_pin {}
set over 0
foreach inst [concat $flops $gates $srams] {
    set pin [clock_pin $inst]
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
        incr over
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
note [format "FIGURE clock_pin_slew_ps %.1f at %s (%d pins over %s ps)" $worst $worst_pin $over $slew_limit]
verdict [expr {$over == 0}] [format "clock pin transition %.1f ps against the SDC's %s ps" $worst $slew_limit]

# TRUNK NETS WITH REGISTER LOADS
# The router keeps a clock net on M6 and M7 only while it drives no register clock pin, so a net that
# drives both tree cells and registers must not exist.
set mixed {}
set clock_nets 0
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
        continue
    }
    incr clock_nets
    set registers 0
    set tree 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                incr tree
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        } elseif {[$master isBlock] || [$master isSequential]} {
            incr registers
        } elseif {[regexp {^(BUF|INV|CKINV|HB|CLKBUF)} [$master getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
                incr tree
                lappend pending $output
            }
        }
    }
    if {$registers && $tree} {
        lappend mixed [$net getName]
    }
}
note [format "FIGURE trunk_nets_with_register_loads %d of %d clock nets" [llength $mixed] $clock_nets]
foreach name [lrange $mixed 0 4] {
    note "  $name"
}
verdict [expr {[llength $mixed] == 0}] [format "%d clock nets drive both tree cells and registers" [llength $mixed]]

# HOLD CELLS
set hold_cells 0
set route_hold_cells 0
foreach inst [$block getInsts] {
    if {[regexp {^hold_[0-9]+$} [$inst getName]]} {
        incr hold_cells
    } elseif {[regexp {^route_hold_[0-9]+$} [$inst getName]]} {
        incr route_hold_cells
    }
}
note [format "FIGURE hold_cells %d on the tree, %d at global route" $hold_cells $route_hold_cells]

if {[info exists ::env(CLOCK_REPORT)]} {
    set report [open $::env(CLOCK_REPORT) w]
    puts $report [join $out_lines "\n"]
    close $report
}
exit [expr {$failures ? 1 : 0}]
