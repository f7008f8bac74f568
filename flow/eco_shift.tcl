source flow/settings.tcl
set checkpoint $build/route.odb

# CLOCK GATE ARCS
# The kit's clock gates pass the clock only "when" ENA or SE is 1, and
# OpenSTA drops such an arc once SE is a constant. In shift mode, with SE
# tied high through test_mode, every register behind a regional gate was
# left without a clock here, so this round saw no hold check at them
# (signoff-5 then failed the register handshake by 9.1 ps at FF). The
# sequential libraries are read from copies without that condition.
file mkdir $build/liberty
rename cell_libs kit_cell_libs
proc cell_libs {corner vt} {
    set libs {}
    foreach lib [kit_cell_libs $corner $vt] {
        if {[string match *_SEQ_* $lib]} {
            set copy $::build/liberty/[file tail $lib]
            set source [open $lib]
            set text [read $source]
            close $source
            set count [regsub -all {(timing_type : combinational_(?:rise|fall);\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
                $text {\1} text]
            if {$count == 0} {
                error "no clock gate condition found in $lib"
            }
            set sink [open $copy w]
            puts -nonewline $sink $text
            close $sink
            set lib $copy
        }
        lappend libs $lib
    }
    return $libs
}
set corners {slow fast typical}
source flow/read_design.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/eco_edit.tcl

foreach corner $corners {
    read_spef -corner $corner $build/route_rc/bojnurd.spef
}
report_corners "SHIFT MODE BEFORE ECO (extracted)"

# SHIFT-MODE HOLD
# The register handshake from clk_reg into clk_core has no hold check in
# functional mode, where the clocks are asynchronous. Under scan_clk both
# trees share one source, and the path is a few picoseconds of wire against
# the two trees' difference (-8.9 ps at FF in signoff-4). Hold is repaired
# here with the shift constraints, before the functional round, which then
# sees the new buffers and repairs setup over them.
record_design
global_route -start_incremental
repair_timing -hold -hold_margin 10
report_corners "SHIFT MODE AFTER REPAIR (estimated on changed nets)"

legalize_changed
remove_changed_wires
global_route -end_incremental
write_db $build/eco_shift.odb
