# ECO ON THE ROUTED DATABASE: EXTRACTION
# The extraction drops the router's patch shapes from the wires it reads, and a database written after it
# gave the ECO's route 2.6 million violations in its first quarter. It runs in a session of its own, which
# writes no database, and flow/eco.tcl reads its SPEF into an untouched copy of the routed database.
read_db $::env(OUT)/5_route.odb
set block [ord::get_db_block]
source flow/net_names.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)/5_2_eco_input.spef
