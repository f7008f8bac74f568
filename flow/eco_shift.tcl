source flow/settings.tcl
set checkpoint $build/route.odb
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
