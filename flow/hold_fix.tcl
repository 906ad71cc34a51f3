# HOLD REPAIR BY BUFFER CHAINS
# The resizer's hold repair checks setup slack for every buffer it adds, which did not finish within
# 35 minutes on 8,800 endpoints. Here each failing endpoint gets a chain of buffers at its own pin,
# sized from its hold slack at both corners and capped by its setup slack, and the timer is updated
# once a round. Outputs are left to the port budgets.
proc endpoint_slacks {corner margin} {
    set slacks {}
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path_end endpoint]
        if {[$pin is_top_level_port]} {
            continue
        }
        dict set slacks $pin [get_property $path_end slack]
    }
    return $slacks
}

proc fix_hold {cell margin setup_margin delays rounds parasitics report {prefix hold}} {
    global block
    lassign $delays slow_delay fast_delay
    set master [[ord::get_db] findMaster $cell]
    set input_pin A
    # No endpoint gets more than this many cells a round, whatever its slack reads.
    set max_chain 6
    set output_pin Y
    for {set round 1} {$round <= $rounds} {incr round} {
        # Each corner's hold slack is read under its own role's late derates, as sign-off reads it, and
        # the setup slack that caps a chain under the slow role's.
        set slow [endpoint_slacks slow $margin]
        corner_derates fast
        set fast [endpoint_slacks fast $margin]
        corner_derates slow
        set pins [lsort -unique [concat [dict keys $slow] [dict keys $fast]]]
        puts $report [format "round %d endpoints %d (slow %d, fast %d)" $round [llength $pins] [dict size $slow] [dict size $fast]]
        flush $report
        # Every chain is sized before any cell goes in, so that the timer is updated once a round.
        set plan {}
        set capped 0
        foreach pin $pins {
            set need_slow [expr {[dict exists $slow $pin] ? $margin - [dict get $slow $pin] : 0}]
            set need_fast [expr {[dict exists $fast $pin] ? $margin - [dict get $fast $pin] : 0}]
            set count [expr {max(int(ceil($need_slow / (0.95 * $slow_delay))), int(ceil($need_fast / (0.95 * $fast_delay))))}]
            set setup [get_property $pin slack_max]
            set allowed [expr {int(floor(($setup - $setup_margin) / (1.1025 * $slow_delay)))}]
            if {$count > $allowed} {
                set count [expr {max($allowed, 0)}]
                incr capped
            }
            set count [expr {min($count, $max_chain)}]
            if {$count > 0} {
                lappend plan $pin $count
            }
        }
        # The chains are built in the database. The resizer's insert_buffer refreshes the parasitics of the
        # design after each cell, which took over 20 minutes for the first 10,000.
        set inserted 0
        foreach {pin count} $plan {
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] found x y
            for {set index 0} {$index < $count} {incr index} {
                incr ::hold_cells
                set net [$iterm getNet]
                set buffer [odb::dbInst_create $block $master ${prefix}_$::hold_cells]
                set output [odb::dbNet_create $block ${prefix}_net_$::hold_cells]
                $iterm disconnect
                $iterm connect $output
                [$buffer findITerm $input_pin] connect $net
                [$buffer findITerm $output_pin] connect $output
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                incr inserted
            }
        }
        global_connect
        puts $report [format "round %d inserted %d capped_by_setup %d" $round $inserted $capped]
        flush $report
        if {$inserted == 0} {
            break
        }
        # The chains land on their pins, which packs the strips beside the line buffer's SRAM pins to about
        # 75%. With the default search of 27 um a few cells there found no site (DPL-0036).
        detailed_placement -max_displacement {1000 200}
        estimate_parasitics $parasitics
    }
}
