source flow/settings.tcl
set checkpoint $build/eco_place.odb
source flow/read_design.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/blocked_pins.tcl
set blocked $build/eco_blocked.txt
set nets [blocked_nets $blocked]

# SCAN ENABLE
# Each of the router's stops on DRT-1231 in runs signoff-3, signoff-4 and the
# trial of this stage came at the scan-enable pin of a scan flop beside no new
# cell, on a net that had kept its wires, and each such net routed when its
# wires were taken up. Every scan-enable net is therefore routed again. These
# nets hold a constant in both modes and have no timing.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
        dict set nets [$net getName] $net
    }
}
set nets [dict merge $nets [split_end_nets]]
puts "nets routed again before the ECO route: [dict size $nets]"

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
# Sixteen passes at most. The main route was down to 15 markers after six
# passes and spent 17 more minutes on them, to pass 37.
route_or_exit $blocked \
    -output_drc $build/eco_drc.rpt \
    -droute_end_iter 16 \
    -verbose 1
if {![design_is_routed]} {
    error "unrouted nets remain after the ECO"
}
global_connect

# Figures after the ECO come from a fresh extraction at sign-off.
write_db $build/eco.odb
