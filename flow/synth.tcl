yosys -import

set top $::env(DESIGN)
set out $::env(OUT)

# LIBRARIES
foreach lib [concat $::env(GATE_LIB) $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -lib -overwrite $lib
}
set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}

# READ
read_slang --keep-hierarchy --top $top {*}$::env(RTL_FILES)
# The front end leaves init values on registers, which the kit's flops can't hold.
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
# The netlist is flattened only after mapping. ABC relaxes every path of the logic it is given to that
# logic's worst path, so one flat run let a deep path anywhere turn comparators and adders everywhere
# into carry chains. Constants and unused outputs still cross the boundaries through -hieropt.
synth -top $top -noabc -noshare -hieropt

# REGISTER NAMES
yosys rename -wire -suffix _reg {t:$_DFF_*} {t:$_SDFF_*} {t:$_DFFE_*} {t:$_SDFFE_*} {t:$_SDFFCE_*}

# FLOPS
dfflibmap -liberty $::env(SEQ_LIB) {*}$dont_use
opt

# LOGIC MAPPING
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
    lappend liberty -liberty $lib
}
abc -script $::env(ABC_SCRIPT) -D $::env(CLOCK_PERIOD_PS) -constr $out/abc.constr {*}$liberty {*}$dont_use

# FLATTEN
flatten
setundef -zero
splitnets
opt_clean -purge

# TIES
hilomap -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)

# CHECKS AND REPORTS
tee -o $out/synth_check.txt check -mapped
check -assert -mapped
set area_args {}
foreach lib [lsort -unique [concat $::env(GATE_LIB) $::env(SYNTH_LIBS) $::env(MACRO_LIBS)]] {
    lappend area_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$area_args

# CELL COUNT
set cells [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_*] 0]
set buffers [lindex [tee -q -s result.string select -count t:BUF*_ASAP7_75t_* t:HB*_ASAP7_75t_* t:TIE*_ASAP7_75t_*] 0]
set flops [lindex [tee -q -s result.string select -count t:DFF*_ASAP7_75t_*] 0]
set report [open $out/synth_report.txt w]
puts $report "cells $cells"
puts $report "cells_without_buffers_and_ties [expr {$cells - $buffers}]"
puts $report "flops $flops"
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
