source flow/settings.tcl
set checkpoint $build/eco.odb
source flow/read_design.tcl
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# MARKERS
# The ECO's detailed route can settle with a few markers left, shorts on M2
# and M3 between nets that it kept trying to mend in place (112 after 16
# passes in signoff-3). Every signal net named in a marker loses its wires
# and is routed again from new guides, up to three rounds.
proc marker_nets {report} {
    if {![file isfile $report]} {
        error "no router report $report"
    }
    set source [open $report]
    set text [read $source]
    close $source
    set markers [regexp -all {violation type:} $text]
    set names {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
        dict set names $name 1
    }
    if {$markers > 0 && [dict size $names] == 0} {
        error "$report has $markers markers and names no net"
    }
    return [list $markers [dict keys $names]]
}

source flow/blocked_pins.tcl
set blocked $build/eco_drc_blocked.txt

set report $build/eco_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
    lassign [marker_nets $report] markers names
    puts "round $round: $markers markers on [llength $names] nets"
    if {$markers == 0} {
        break
    }
    global_route -start_incremental
    set count 0
    if {$round == 1} {
        set extra [dict merge [blocked_nets $blocked] [split_end_nets]]
        dict for {name net} $extra {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "$report names $name, which is not in the database"
        }
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    puts "nets routed again: $count"
    global_route -end_incremental
    set report $build/eco_drc_$round.rpt
    route_or_exit $blocked \
        -output_drc $report \
        -droute_end_iter 24 \
        -verbose 1
}
lassign [marker_nets $report] markers names
if {$markers > 0} {
    error "$markers router markers left after three rounds, in $report"
}
if {![design_is_routed]} {
    error "unrouted nets remain"
}
global_connect
write_db $build/eco_drc.odb
