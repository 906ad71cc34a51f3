set ::clock_tree_built 1
set database $::env(OUT)/4_2_reorder.odb
source flow/clock_load.tcl
estimate_parasitics -placement
report_clock_skew -digits 1 > $out/4_cts_before_repair.txt
report_wns -digits 1 >> $out/4_cts_before_repair.txt
report_tns -digits 1 >> $out/4_cts_before_repair.txt
report_worst_slack -min -digits 1 >> $out/4_cts_before_repair.txt

# ELECTRICAL REPAIR
# The scan enable nets are repaired too, with their constant lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR BY THRESHOLD SWAP
# Cells on the paths that fail by more than the margin take their SLVT twins (flow/vt_swap.tcl).
source flow/vt_swap.tcl
estimate_parasitics -placement
set vt_report [open $out/4_3_vt_swap.txt w]
vt_swap $::env(VT_SWAP_MARGIN_PS) $::env(VT_SWAP_BUDGET_PCT) $::env(VT_SWAP_ROUNDS) $vt_report
close $vt_report

# SETUP REPAIR
# CTS_REPAIR names the repairs to run on the tree (setup, hold or both). Hold follows in
# flow/cts_repair.tcl, on the database that this stage writes.
if {"setup" in $::env(CTS_REPAIR)} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns $::env(CTS_SETUP_TNS_PCT) -max_utilization 85 -verbose
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns -digits 1 > $out/4_3_setup.txt
report_tns -digits 1 >> $out/4_3_setup.txt
write_db $out/4_3_setup.odb

