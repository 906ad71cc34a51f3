# NET NAMES
# Verilog keeps instances and nets in one name space, and the trunk names each buffer and its output net
# alike, so a net that shares its name with an instance gets a suffix.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"
