yosys -import

set top $::env(DESIGN)
set out $::env(EQUIV_OUT)

proc read_list {file} {
    set handle [open $file]
    set lines [lsort -unique [split [string trim [read $handle]] "\n"]]
    close $handle
    return $lines
}

proc select_name {name} {
    set handle [open $::out/name.txt w]
    puts $handle "$::top/$name"
    close $handle
    select -read $::out/name.txt
}

# NETLIST
# Flops, clock gates and SRAMs are black boxes, and the logic cells take their functions from the kit.
# Each black box is cut into ports named after its instance and pin, so that both sides become
# combinational logic between the same named points.
foreach lib [concat $::env(GATE_LIB) $::env(SEQ_LIB) $::env(MACRO_LIBS)] {
    read_liberty -lib -overwrite $lib
}
foreach lib $::env(SYNTH_LIBS) {
    if {$lib ne $::env(SEQ_LIB)} {
        read_liberty -overwrite $lib
    }
}
read_verilog $::env(EQUIV_NETLIST)
hierarchy -check -top $top
flatten -noscopeinfo
expose -evert t:DFF* t:ICG* t:fakeram7_*
select -assert-none t:DFF* t:ICG* t:fakeram7_* t:\$*ff* t:\$*FF* t:\$*latch* t:\$*LATCH*
splitnets -ports
opt_clean
select -write $out/netlist_ports.txt i:* o:*
write_rtlil $out/netlist_cut.il
write_aiger2 -strash $out/netlist_probe.aig
design -reset

# RTL
foreach lib [concat $::env(GATE_LIB) $::env(SEQ_LIB) $::env(MACRO_LIBS)] {
    read_liberty -lib -overwrite $lib
}
read_slang --keep-hierarchy --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top
prep -top $top

# REQUEST TURN STATE
# Synthesis recodes each request port's turn register one-hot and drops the bit that nothing reads, so
# the same recoding is applied here and the remaining two flops compare by name.
setattr -set fsm_encoding "\"auto\"" {ipf_request$*/w:gen_port[*].turn}
fsm -nodetect

# REGISTER NAMES
# Every register bit is named after its wire, as synthesis names it.
simplemap t:\$dff
yosys rename -wire -suffix _reg t:\$_DFF_*
flatten -noscopeinfo

# CUT AT REGISTERS, CLOCK GATES AND SRAMS
techmap -map flow/equiv_flop.v t:\$_DFF_P_
select -assert-none t:\$*ff* t:\$*FF* t:\$*latch* t:\$*LATCH* t:\$mem*
expose -evert t:DFFHQNx1_ASAP7_75t_L t:ICGx1_ASAP7_75t_R t:fakeram7_*
select -assert-none t:DFF* t:ICG* t:fakeram7_*
splitnets -ports

# LOGIC FOR THE AIG
# The AIG writer takes most word-level cells as they are. Arithmetic, shifts and demultiplexers are
# mapped to gates first. Undefined bits are taken as zero, as synthesis does.
techmap t:\$add t:\$sub t:\$neg t:\$mul t:\$div t:\$mod t:\$shl t:\$shr t:\$sshl t:\$sshr t:\$shift t:\$shiftx t:\$demux
setundef -undriven -zero
setundef -zero -params
opt_clean

# REGISTERS THAT SYNTHESIS REMOVED
# Synthesis removes registers that nothing reads, registers with a constant input and copies of another
# register. Random simulation of both sides proposes a constant or a netlist partner with the same input
# and clock for each removed register, which then takes that value. Its input and clock stay compared,
# against the constant or the partner's, so the proof covers each such choice. Any other removed register
# is a free input on both sides, and the proof holds whatever it holds.
set netlist_ports [read_list $out/netlist_ports.txt]
select -write $out/rtl_inputs.txt i:*
set handle [open $out/removed.txt w]
foreach port [read_list $out/rtl_inputs.txt] {
    if {[string match *_reg.QN $port] && [lsearch -sorted -exact $netlist_ports $port] < 0} {
        puts $handle [string range [lindex [split $port /] 1] 0 end-7]
    }
}
close $handle
write_aiger2 -strash $out/rtl_probe.aig
puts [exec python3 flow/equiv_match.py $out/rtl_probe.aig $out/netlist_probe.aig $out/removed.txt $out/matches.txt]
set matches {}
foreach line [read_list $out/matches.txt] {
    lassign $line register partner
    lappend matches $register $partner
    select_name ${register}_reg.QN
    delete -port
    select -clear
    if {$partner in {0 1}} {
        connect -set ${register}_reg.QN "1'b[expr {1 - $partner}]"
    } else {
        connect -set ${register}_reg.QN ${partner}_reg.QN
    }
}

# PORTS AGAINST THE NETLIST
# Apart from the pins of removed registers, both sides must have the same ports. The input and clock of
# a removed register are compared only where a partner was found for it.
opt_clean
select -write $out/rtl_inputs.txt i:*
select -write $out/rtl_outputs.txt o:*
set rtl_inputs [read_list $out/rtl_inputs.txt]
set rtl_outputs [read_list $out/rtl_outputs.txt]
set rtl_ports [lsort [concat $rtl_inputs $rtl_outputs]]
foreach port $netlist_ports {
    if {[lsearch -sorted -exact $rtl_ports $port] < 0} {
        error "netlist port without an RTL counterpart: $port"
    }
}
set removed [read_list $out/removed.txt]
set kept {}
foreach {register partner} $matches {
    lappend kept $top/${register}_reg.D
    if {$partner ni {0 1}} {
        lappend kept $top/${register}_reg.CLK
    }
}
set dropped {}
set free_inputs {}
foreach port $rtl_ports {
    if {[lsearch -sorted -exact $netlist_ports $port] >= 0 || $port in $kept} {
        continue
    }
    if {![regexp "^$top/(.*)_reg\\.(D|CLK|QN)\$" $port -> register pin]
            || [lsearch -sorted -exact $removed $register] < 0} {
        error "RTL port without a netlist counterpart: $port"
    }
    if {$pin eq "QN"} {
        lappend free_inputs [lindex [split $port /] 1]
    } else {
        lappend dropped $port
    }
}
set handle [open $out/rtl_dropped.txt w]
puts $handle [join $dropped "\n"]
close $handle
select -read $out/rtl_dropped.txt
delete -port
select -clear
opt_clean
write_aiger2 -strash $out/rtl.aig

# NETLIST AIG
design -reset
read_rtlil $out/netlist_cut.il
foreach port $free_inputs {
    add -input $port 1
}
foreach {register partner} $matches {
    add -output ${register}_reg.D 1
    if {$partner in {0 1}} {
        connect -set ${register}_reg.D "1'b$partner"
    } else {
        connect -set ${register}_reg.D ${partner}_reg.D
        add -output ${register}_reg.CLK 1
        connect -set ${register}_reg.CLK ${partner}_reg.CLK
    }
}
write_aiger2 -strash $out/netlist.aig

# PROOF
# ABC matches the two AIGs by name and proves every output equal. A run that ends undecided fails.
set points [lindex [tee -q -s result.string select -count o:*] 0]
set registers [llength [lsearch -all -glob $netlist_ports *_reg.QN]]
set limit $::env(EQUIV_SECONDS)
file delete -force $out/cec.log
catch {exec yosys-abc -c "cec -T $limit -C 100000 $out/rtl.aig $out/netlist.aig" > $out/cec.log 2>@1}
set handle [open $out/cec.log]
set result [read $handle]
close $handle
puts "FIGURE rtl_equiv_registers $registers"
puts "FIGURE rtl_equiv_removed_registers_matched [expr {[llength $matches] / 2}]"
puts "FIGURE rtl_equiv_removed_registers_free [llength $free_inputs]"
puts "FIGURE rtl_equiv_points $points"
if {[regexp {Networks are equivalent} $result]} {
    puts "FIGURE rtl_equiv_proved $points"
    puts "FIGURE rtl_equiv_unproven 0"
    puts "PASS netlist equal to the RTL at $points of $points points"
} elseif {[regexp {Verification failed for at least (\d+) outputs: *([^\n]*)} $result -> failed names]} {
    puts "FIGURE rtl_equiv_unproven $failed"
    puts "FAIL netlist differs from the RTL at $failed or more of $points points: $names"
    error "RTL equivalence failed"
} else {
    puts "FAIL no result from the equivalence proof (see $out/cec.log)"
    error "RTL equivalence failed"
}
