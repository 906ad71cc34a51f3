# LIBRARIES
# Setup is repaired at the slow corner and hold at both. The SDC is read once for the two corners with
# the slow role's derates; see CORNER DERATES below for the fast corner's.
suppress_message STA 1212
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
read_db $database
set block [ord::get_db_block]
set out $::env(OUT)

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
read_sdc $::env(SDC)

# CORNER DERATES
# The SDC is read once, with the slow role's derates, for both corners. Sign-off times the fast corner
# with the fast role's late derates, which are smaller, so checks at the fast corner are made after
# corner_derates fast and the session goes back with corner_derates slow. The figures are read from the
# SDC itself, and a change of its derate section that this pattern no longer reads stops the stage.
set sdc_text [read [set sdc_file [open $::env(SDC)]]]
close $sdc_file
if {![regexp {if \{\$role eq "slow"\} \{\s*set cell_late ([0-9.]+)\s*set sram_late ([0-9.]+)\s*\} else \{\s*set cell_late ([0-9.]+)\s*set sram_late ([0-9.]+)\s*\}} \
        $sdc_text -> slow_cell slow_sram fast_cell fast_sram]} {
    error "the late derates of the slow and fast roles could not be read from $::env(SDC)"
}
set ::corner_late [dict create slow [list $slow_cell $slow_sram] fast [list $fast_cell $fast_sram]]
unset sdc_text

proc corner_derates {role} {
    lassign [dict get $::corner_late $role] cell sram
    set_timing_derate -late -cell_delay $cell
    set_timing_derate -late -cell_delay $sram [get_lib_cells */fakeram7_*]
}

# WIRES
source $::env(SET_RC)
set_wire_rc -clock -layer M6
source flow/clock_layers.tcl
set_dont_use $::env(DONT_USE)
source flow/padding.tcl

