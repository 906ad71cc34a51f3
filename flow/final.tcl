set database $::env(OUT)/5_route.odb
source flow/load.tcl
set out $::env(OUT)

# NET NAMES
# Verilog keeps instances and nets in one name space, and the trunk names each buffer and its output net
# alike, so a net that shares its name with an instance gets a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"

# VIEWS
# The database and the DEF are written ahead of the extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v
write_abstract_lef -bloat_occupied_layers $out/final.lef

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
read_spef $out/final.spef

# TIMING AT THE AGED SLOW CORNER
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $out/final_setup_paths.txt
set report [open $out/final_timing.txt w]
puts $report "setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $report "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
close $report
