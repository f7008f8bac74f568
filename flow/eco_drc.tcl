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

# The router can stop on a pin that has lost its access point (DRT-1231), as
# in the ECO stage. Every net of the cell that it names loses its wires and is
# routed again, up to three times.
proc route_again {report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -output_drc $report \
                -droute_end_iter 24 \
                -verbose 1
        } message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set blocked [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {![string match *DRT-1231* $message] || [llength $blocked] == 0 || $attempt == 4} {
            error $message
        }
        global_route -start_incremental
        foreach {line pin_name} $blocked {
            set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "DRT-1231 names $pin_name, which is not in the database"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
                    continue
                }
                puts "routing again after DRT-1231 at $pin_name: [$net getName]"
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
    }
}

set report $build/eco_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
    lassign [marker_nets $report] markers names
    puts "round $round: $markers markers on [llength $names] nets"
    if {$markers == 0} {
        break
    }
    global_route -start_incremental
    set count 0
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
    route_again $report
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
