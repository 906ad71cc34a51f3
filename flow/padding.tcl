# PLACEMENT PADDING
# Run 39's router left its violations after the second and third passes on cells out of proportion to
# their number: flops (19.6% of the violations against 14.4% of the cells), clock buffers (5.6% against
# 2.5%) and clock gates, most of them end-of-line keep-out on M2 and spacing on M3 where their pins are
# reached (runs/route_padding.rst). Global placement pads every cell by one site on each side, but the
# legaliser packed them edge to edge again. Every legalisation from the placement stage on keeps
# PLACE_PAD_SITES free sites on each side of these masters. The setting lives in the session, so every
# stage that legalises sources this file.
set pad_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        foreach pattern $::env(PLACE_PAD_MASTERS) {
            if {[string match $pattern $name]} {
                lappend pad_masters $name
                break
            }
        }
    }
}
if {$pad_masters eq {}} {
    error "no master matches PLACE_PAD_MASTERS ($::env(PLACE_PAD_MASTERS))"
}
set_placement_padding -masters $pad_masters -left $::env(PLACE_PAD_SITES) -right $::env(PLACE_PAD_SITES)

# The clock trunk's buffers and gates are fixed where the trunk script put them, beside cells that it
# does not move, so they keep no padding. An instance's padding overrides its master's.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM COVER} && [[$inst getMaster] getName] in $pad_masters} {
        dpl::set_padding_inst $inst 0 0
    }
}
unset pad_masters
