set_thread_count $threads

# LIBRARIES
# Slow and fast corners are loaded together so that repair sees both. SLVT is
# there for repair only; synthesis maps to LVT. The ECO adds the typical
# corner, which sign-off times too.
source $platform/liberty_suppressions.tcl
if {![info exists corners]} {
    set corners {slow fast}
}
define_corners {*}$corners
foreach {corner kit_corner} {slow SS fast FF typical TT} {
    if {$corner ni $corners} {
        continue
    }
    foreach vt {L SL} {
        foreach lib [cell_libs $kit_corner $vt] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $ram_lib
}

if {![info exists checkpoint]} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [list $ram_lef]] {
        read_lef $lef
    }
} else {
    read_db $checkpoint
}
