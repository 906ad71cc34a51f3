set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF)
suppress_message STA 1212
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS OF THE MODE
# Written at the aged slow corner, driver included, with the reference register of the port budgets
# chosen on the extracted clock tree.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp -digits 4 $views/bulkhead_ipf_$mode.sdc

# NETLISTS
# The fillers and taps have no Liberty view, so the netlist for timing and simulation leaves them out.
# The netlist for LVS keeps them and the supply connections.
if {$mode eq "func"} {
    write_verilog -include_pwr_gnd $views/bulkhead_ipf_lvs.v
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/bulkhead_ipf.v
}
