# LIBRARIES
suppress_message STA 1212
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $database

# CONSTRAINTS
# The flow times the functional mode at the aged slow corner, as sign-off's slow role does.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
read_sdc $::env(SDC)

# WIRES
source $::env(SET_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)
source flow/padding.tcl
