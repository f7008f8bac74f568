source flow/settings.tcl
set eco $build/spare_eco
set checkpoint $eco/edit.odb
source flow/read_design.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/blocked_pins.tcl
set blocked $eco/blocked.txt

# A stop on DRT-1231 in an earlier session takes up the named pins' nets,
# and split wire ends on pins are taken up as in the ECO's route.
set nets [dict merge [blocked_nets $blocked] [split_end_nets]]
if {[dict size $nets] > 0} {
    global_route -start_incremental
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}

# ROUTE
route_or_exit $blocked \
    -output_drc $eco/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
if {![design_is_routed]} {
    error "unrouted nets remain after the metal-only ECO"
}
set markers 0
if {[file exists $eco/route_drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type} [read [open $eco/route_drc.rpt]]]]
}
puts "router violations: $markers"
if {$markers > 0} {
    error "$markers router violations remain after the metal-only ECO"
}

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db $eco/final.odb
write_def $eco/final.def
write_verilog -remove_cells [list $tap_master FILLER* ] $eco/final.v
