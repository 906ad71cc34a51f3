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
# Below the trunk, every tap net gets a tree of its own. The clock gates are sinks of those trees and
# drive their flops without one, unless a gate has more flops than a part may hold. A gate whose only load
# was an SRAM has nothing to build.
set tree_names {}
foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {[llength [$net getITerms]] <= $::env(CLOCK_GATE_PART_REGISTERS) + 1} {
            continue
        }
    } else {
        continue
    }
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

# TREE LOADS OFF THE REGISTER NETS
# The router keeps a clock net on M6 and M7 only while it drives no register clock pin. The tree builder
# leaves dummy loads on nets that clock registers, and a few SRAM clock buffers hang on such nets too.
# Dummy loads on such nets are removed. They only slow their own net down to its neighbours, and moved up
# they would slow every branch of the net above (run 33). A register that the tree builder left beside
# leaf buffers joins the nearest of their nets, so that it arrives with its neighbours. Other gates and
# buffers go up to the input net of the buffer that drives the net, and where a tap or a gate drives it,
# its registers go to a buffer of their own.
proc clock_load_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[string match ICG* $cell]} {
        return [expr {[[$iterm getMTerm] getName] eq "CLK" ? "tree" : "other"}]
    }
    if {[$master isBlock] || [$master isSequential]} {
        return register
    }
    if {[regexp {^(BUF|INV|CKINV|HB|CLKBUF)} $cell]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] < 2} {
            return dummy
        }
        return tree
    }
    return other
}

proc clock_loads {net} {
    set loads [dict create register {} tree {} dummy {} other {}]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend loads [clock_load_kind $iterm] $iterm
        }
    }
    return $loads
}

set clock_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend clock_nets $net
    foreach iterm [dict get [clock_loads $net] tree] {
        set inst [$iterm getInst]
        set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
        }
    }
}

set report [open $out/4_cts_split.txt w]
set removed 0
set moved_up 0
set moved_down 0
set split 0
set receivers {}
while {[llength $clock_nets]} {
    set clock_nets [lassign $clock_nets net]
    set loads [clock_loads $net]
    set registers [dict get $loads register]
    if {![llength $registers]} {
        continue
    }
    foreach iterm [dict get $loads dummy] {
        odb::dbInst_destroy [$iterm getInst]
        incr removed
    }
    set tree [dict get $loads tree]
    if {![llength $tree]} {
        continue
    }

    set leaves {}
    foreach iterm $tree {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && ![string match clock_* [$inst getName]] &&
                [llength [dict get [clock_loads [[$inst findITerm Y] getNet]] register]]} {
            lappend leaves $inst
        }
    }
    set driver [[$net getFirstOutput] getInst]
    if {[llength $leaves] == [llength $tree] && [llength $registers] < [llength $leaves]} {
        foreach iterm $registers {
            lassign [$iterm getAvgXY] found x y
            set best {}
            foreach leaf $leaves {
                lassign [$leaf getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$best eq {} || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            $iterm disconnect
            $iterm connect [[$best findITerm Y] getNet]
            incr moved_down
            puts $report [format "%s register %s down to %s %.1f um" [$net getName] [[$iterm getInst] getName] \
                [[[$best findITerm Y] getNet] getName] [expr {$best_distance / double($dbu)}]]
        }
    } elseif {[regexp {^BUF} [[$driver getMaster] getName]] && ![string match clock_* [$driver getName]]} {
        set parent [[$driver findITerm A] getNet]
        foreach iterm $tree {
            $iterm disconnect
            $iterm connect $parent
            incr moved_up
            puts $report [format "%s load %s up to %s" [$net getName] [[$iterm getInst] getName] [$parent getName]]
        }
        dict set receivers [$parent getName] 1
        lappend clock_nets $parent
    } else {
        set pins {}
        set x 0.0
        set y 0.0
        foreach iterm $registers {
            lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set count [llength $pins]
        insert_buffer -buffer_cell $::env(CTS_BUFFER) -load_pins $pins \
            -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
            -buffer_name clock_split_[incr split] -net_name clock_split_$split
        puts $report [format "%s registers %d to clock_split_%d" [$net getName] $count $split]
    }
}
estimate_parasitics -placement

# The driver of a net that took loads is sized up when one of its loads sees more than CTS_SPLIT_SLEW_PS.
set upsized 0
set stronger [[ord::get_db] findMaster $::env(CTS_SPLIT_BUFFER)]
dict for {name _} $receivers {
    set net [$block findNet $name]
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    set driver [[$net getFirstOutput] getInst]
    set action kept
    if {$worst > $::env(CTS_SPLIT_SLEW_PS) && [regexp {^BUFx12_} [[$driver getMaster] getName]]} {
        $driver swapMaster $stronger
        set action "[$driver getName] upsized"
        incr upsized
    }
    puts $report [format "%s slew_ps %.1f %s" $name $worst $action]
}
puts $report "dummy_loads_removed $removed registers_down $moved_down loads_up $moved_up registers_split $split drivers_upsized $upsized"
close $report
estimate_parasitics -placement

# GATED AND FREE SIDES OF EACH TAP
# Below a tap the tree builder gives the clock gates a tree of their own beside the flops' tree, and the
# gated flops came out 30 to 90 ps ahead of the free flops beside them, which broke the port registers'
# limit (runs/clock_budget.rst). Each load of a tap whose flops arrive early against the tap's latest
# load is delayed by buffers ahead of it, so that gated and free flops arrive together.
proc flop_arrivals_below {iterm} {
    set found {}
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![string match ICG* $cell]} {
        return [list [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]]
    }
    set output [$inst findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return {}
    }
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend found {*}[flop_arrivals_below $load]
        }
    }
    return $found
}

set side_buffers 0
set report [open $out/4_cts_sides.txt w]
foreach tap [$block getInsts] {
    if {![string match clock_tap_* [$tap getName]]} {
        continue
    }
    set means {}
    foreach load [[[$tap findITerm Y] getNet] getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set arrivals [flop_arrivals_below $load]
        if {[llength $arrivals]} {
            dict set means $load [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        }
    }
    if {[dict size $means] < 2} {
        continue
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set groups {}
    dict for {load mean} $means {
        set added [expr {round(($latest - $mean) / $::env(CTS_SIDE_STEP_PS))}]
        if {$added > 0} {
            dict lappend groups $added $load
        }
    }
    dict for {added loads} $groups {
        set pins {}
        set x 0.0
        set y 0.0
        foreach load $loads {
            lappend pins [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
            lassign [$load getAvgXY] found load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
        }
        set location [list [expr {$x / [llength $loads] / $dbu}] [expr {$y / [llength $loads] / $dbu}]]
        for {set index 0} {$index < $added} {incr index} {
            incr side_buffers
            insert_buffer -buffer_cell $::env(CTS_BUFFER) -load_pins $pins -location $location \
                -buffer_name clock_side_$side_buffers -net_name clock_side_$side_buffers
        }
        puts $report [format "%s %d loads buffers %d" [$tap getName] [llength $loads] $added]
    }
}
puts $report "inserted $side_buffers"
close $report
estimate_parasitics -placement

# LATENCY BALANCE
# The tree under each register tap and under each clock gate with a tree is built on its own, so the
# groups arrive up to a few buffers apart. A group whose flops arrive early on average gets buffers at its
# root, near the tap or ahead of the gate, until its mean is within half a buffer of the target. The
# target is the mean that the block will have once the early groups are raised to it. SRAMs count as
# registers here.

# A gate that drives its flops without a tree counts with the group above it. Balanced on its own, each
# gate was raised towards the latest ones, which took 3,151 buffers, moved the target from 345 to 370 ps
# and lost setup (runs/clock_budget.rst).
proc gate_without_tree {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
            return 0
        }
    }
    return 1
}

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
        if {[string match ICG* $cell] && [gate_without_tree $net]} {
            set root [group_root [[$inst findITerm CLK] getNet]]
        } elseif {[string match ICG* $cell] || [string match clock_tap_* [$inst getName]]} {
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

# CLOCK PIN TRANSITION
# Where the tree builder clusters clock gates with flops, a leaf of twelve gates carries 26 fF of clock
# pins and reached 60.3 ps (runs/clock_budget.rst). A tree buffer whose loads see more than
# CTS_PIN_SLEW_PS is sized up.
set upsized 0
foreach inst [$block getInsts] {
    if {![regexp {^BUFx12_} [[$inst getMaster] getName]] || ![regexp {^(clkbuf|clock_)} [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$worst > $::env(CTS_PIN_SLEW_PS)} {
        $inst swapMaster $stronger
        incr upsized
    }
}
puts "clock buffers upsized for transition $upsized"
estimate_parasitics -placement

# LEGALIZATION
detailed_placement
check_placement -verbose

write_db $out/4_2_tree.odb
