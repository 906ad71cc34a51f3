set database $::env(OUT)/4_1_trunk.odb
source flow/clock_load.tcl

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers. Their
# clock pins are taken off before the tree is built and hung on a leaf net of the same clock after it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        dict set sram_clocks [$inst getName] [[$pin getNet] getName]
        $pin disconnect
    }
}

# TREE
# Below the trunk, every tap net and every clock gate's output gets a tree of its own. A gate whose only
# load was an SRAM has nothing to build. The gate taps' trees keep the clock pins of distant gates within
# the transition limit.
set tree_nets {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match clock_tap_* [$inst getName]] || [string match clock_gate_tap_* [$inst getName]]} {
        lappend tree_nets [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $name]} {
        lappend tree_nets [[$inst findITerm GCLK] getNet]
    }
}
set tree_names {}
foreach net $tree_nets {
    if {[llength [$net getITerms]] > 1} {
        lappend tree_names [$net getName]
    }
}
puts "tree roots [llength $tree_names]"
clock_tree_synthesis -clk_nets [join $tree_names " "] {*}$::env(CTS_ARGS)

# SRAMS ON THE REGISTER TREE
# Each SRAM goes to the leaf net, below the net it came from, whose buffer is nearest its clock pin.
proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set registers 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            # An SRAM already hung, and the buffer beside it, are no leaf: counting them let later SRAMs
            # hang below earlier ones' buffers, up to three deep in run 15 (160 ps late).
            if {[$master isBlock] || [string match clock_sram_* [[$iterm getInst] getName]]} {
                continue
            }
            if {[$master isSequential]} {
                incr registers
            } elseif {[regexp {^BUF} [$master getName]]} {
                # The tree builder's dummy loads drive nothing.
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
        if {$registers} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

set sram_buffers 0
set report [open $out/4_cts_sram_clocks.txt w]
puts $report "sram net_before_tree leaf_net distance_um"
set dbu [$block getDbUnitsPerMicron]
dict for {name net_name} $sram_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set origin [$block findNet $net_name]
    lassign [$pin getAvgXY] found x y
    set best $origin
    set best_distance -1
    foreach leaf [leaf_nets $origin] {
        lassign [driver_location $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $pin connect $best
    # Each SRAM gets a buffer beside its clock pin, because the pin's 25 fF at the end of a leaf net slowed
    # the clock edge of every register on that net to 189 ps.
    insert_buffer -buffer_cell $::env(CTS_BUFFER) -load_pins [list [sta::find_pin $name/clk]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_sram_[incr sram_buffers] -net_name clock_sram_$sram_buffers
    puts $report [format "%s %s %s %.1f" $name $net_name [$best getName] [expr {max($best_distance, 0) / double($dbu)}]]
}
close $report

# CONSTRAINTS ON THE BUILT TREE
# The SDC is read again so that the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# LATENCY BALANCE
# The tree under each register tap and under each clock gate is built on its own, so the groups arrive up
# to a few buffers apart. A group whose registers arrive early on average gets buffers at its root, near
# the tap or the gate, until its mean is within half a buffer of the target. The target is the mean that
# the block will have once the early groups are raised to it. SRAMs count as registers here.
proc group_root {net} {
    global roots
    if {[dict exists $roots $net]} {
        return [dict get $roots $net]
    }
    set root {}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell] || [string match clock_tap_* [$inst getName]]} {
            set root $net
        } elseif {[string match BUF* $cell]} {
            set root [group_root [[$inst findITerm A] getNet]]
        }
    }
    dict set roots $net $root
    return $root
}

proc balance_latency {step report} {
    global roots block
    set roots {}
    set sums {}
    set counts {}
    set total 0.0
    set registers 0
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set cell [[[$iterm getInst] getMaster] getName]
        if {[string match ICG* $cell]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set root [group_root [$iterm getNet]]
        dict incr counts $root
        dict set sums $root [expr {[dict exists $sums $root] ? [dict get $sums $root] + $arrival : $arrival}]
        set total [expr {$total + $arrival}]
        incr registers
    }
    set mean [expr {$total / $registers}]
    set target $mean
    for {set round 0} {$round < 8} {incr round} {
        set raised 0.0
        dict for {root count} $counts {
            set group_mean [expr {[dict get $sums $root] / $count}]
            set added [expr {max(0, round(($target - $group_mean) / $step))}]
            set raised [expr {$raised + ($group_mean + $added * $step) * $count}]
        }
        set target [expr {$raised / $registers}]
    }
    puts $report [format "registers %d mean_ps %.1f target_ps %.1f groups %d" $registers $mean $target [dict size $counts]]
    set inserted 0
    dict for {root count} $counts {
        set group_mean [expr {[dict get $sums $root] / $count}]
        set added [expr {round(($target - $group_mean) / $step)}]
        if {$root eq {} || $added <= 0} {
            continue
        }
        set driver [$root getFirstOutput]
        lassign [[$driver getInst] getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        puts $report [format "  %s %d registers mean_ps %.1f buffers %d" [$root getName] $count $group_mean $added]
        # A gated group is delayed ahead of its gate, so that the gate's enable gets the time too.
        set gate [$driver getInst]
        set gated [string match ICG* [[$gate getMaster] getName]]
        for {set index 0} {$index < $added} {incr index} {
            incr ::delay_buffers
            if {$gated} {
                insert_buffer -buffer_cell $::env(CTS_BUFFER) -load_pins [list [sta::find_pin [$gate getName]/CLK]] \
                    -location $location -buffer_name clock_delay_$::delay_buffers -net_name clock_delay_$::delay_buffers
            } else {
                insert_buffer -buffer_cell $::env(CTS_BUFFER) -net [[$driver getNet] getName] -location $location \
                    -buffer_name clock_delay_$::delay_buffers -net_name clock_delay_$::delay_buffers
            }
            incr inserted
        }
    }
    puts $report "inserted $inserted"
    return $inserted
}

set delay_buffers 0
set report [open $out/4_cts_balance.txt w]
foreach step $::env(CTS_BALANCE_STEPS_PS) {
    balance_latency $step $report
    estimate_parasitics -placement
}
close $report

# LEGALIZATION
detailed_placement
check_placement -verbose

write_db $out/4_2_tree.odb
