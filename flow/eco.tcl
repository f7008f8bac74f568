source flow/settings.tcl
set checkpoint $build/eco_shift.odb
set corners {slow fast typical}
source flow/read_design.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/eco_edit.tcl

# The kit has one set of extraction rules, so every corner reads the same
# parasitics of the routed database. The few nets that the shift-mode round
# changed are missing from them; they are register handshake nets, which
# have a whole clk_core period here.
foreach corner $corners {
    read_spef -corner $corner $build/route_rc/bojnurd.spef
}
report_corners "BEFORE ECO (extracted)"

# REPAIR
# Slew and capacitance, then setup and hold at every corner on the extracted
# parasitics. Pins are not swapped, so that a cell whose master is unchanged
# keeps its wires.
record_design
global_route -start_incremental

# Synthesis leaves one tie cell for every constant of a kind, so one TIEHI
# drove the three reset synchronizers in three corners of the die with a
# slew of 461 ps. Each load gets a tie cell of its own beside it.
foreach port [list [join $tie_high /] [join $tie_low /]] {
    repair_tie_fanout -separation 0.5 $port
}
# The margins cover what the reroute below takes back. With none on setup and
# 5 ps on hold, signoff-3 ended 1.8 ps short on setup at SS and 1.0 ps short
# on hold at FF. Setup is repaired again after hold, since a hold buffer on a
# path with little setup slack can cost it.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_pin_swap
report_corners "AFTER REPAIR (estimated on changed nets)"

legalize_changed
remove_changed_wires
global_route -end_incremental

# The route runs in sessions of its own (eco_route.tcl).
write_db $build/eco_place.odb
