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

# PINS UNDER A VIA COLUMN
# Under each M9 stripe the grid stacks vias from the M2 rail up at every row,
# a column of M3 to M7 shapes about 0.4 um wide. A pin under it is reached on
# M3 between two of its vias, within spacing of both, and routing the net
# again found the same path: the SE pin of beat[41] kept two markers through
# three rounds in trial run15. Such a cell is moved clear of the column, by
# whole sites to the nearer side, detailed placement makes room for it, and
# every net of a cell that moved is routed again.
proc supply_markers {report} {
    set source [open $report]
    set text [read $source]
    close $source
    set markers {}
    foreach {-> sources x0 y0 x1 y1} [regexp -all -inline \
        {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set names [regexp -all -inline {net:\S+} $sources]
        set names [lmap name $names {string range $name 4 end}]
        set supplies [lmap name $names {if {$name ni {VDD VSS}} continue; set name}]
        set signals [lmap name $names {if {$name in {VDD VSS}} continue; set name}]
        if {[llength $supplies] > 0 && [llength $signals] == 1} {
            lappend markers [list [lindex $signals 0] $x0 $y0 $x1 $y1]
        }
    }
    return $markers
}

proc clear_columns {report} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set moves {}
    foreach marker [supply_markers $report] {
        lassign $marker name x0 y0 x1 y1
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "$report names $name, which is not in the database"
        }
        set left [expr {round($x0 * $dbu)}]
        set right [expr {round($x1 * $dbu)}]
        set bottom [expr {round($y0 * $dbu)}]
        set top [expr {round($y1 * $dbu)}]

        # the column: supply shapes within 50 nm of the marker, rails and their
        # long via rows left out
        set column {}
        foreach supply {VDD VSS} {
            foreach swire [[$block findNet $supply] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box getDX] > 2 * $dbu} {
                        continue
                    }
                    if {[$box xMax] < $left - 50 || [$box xMin] > $right + 50
                        || [$box yMax] < $bottom - 50 || [$box yMin] > $top + 50} {
                        continue
                    }
                    if {$column eq ""} {
                        set column [list [$box xMin] [$box xMax]]
                    } else {
                        set column [list [expr {min([lindex $column 0], [$box xMin])}] [expr {max([lindex $column 1], [$box xMax])}]]
                    }
                }
            }
        }
        if {$column eq ""} {
            continue
        }
        lassign $column column_left column_right

        # the pin under it, within a row of the marker
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $moves [$inst getName]] || [$inst getPlacementStatus] ni {PLACED}} {
                continue
            }
            set pin [$iterm getBBox]
            if {[$pin xMax] < $left - 100 || [$pin xMin] > $right + 100
                || [$pin xMax] < $column_left || [$pin xMin] > $column_right
                || [$pin yMax] < $bottom - 300 || [$pin yMin] > $top + 300} {
                continue
            }
            set to_left [expr {[$pin xMax] - $column_left + 2 * $site_width}]
            set to_right [expr {$column_right - [$pin xMin] + 2 * $site_width}]
            if {$to_left <= $to_right} {
                set shift [expr {-$site_width * int(ceil(double($to_left) / $site_width))}]
            } else {
                set shift [expr {$site_width * int(ceil(double($to_right) / $site_width))}]
            }
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $shift}] $y
            dict set moves [$inst getName] [list $inst $x $y]
            puts [format "%s/%s under the via column %.3f to %.3f um: moved by %.3f um" [$inst getName] \
                [[$iterm getMTerm] getName] [expr {double($column_left) / $dbu}] [expr {double($column_right) / $dbu}] \
                [expr {double($shift) / $dbu}]]
        }
    }
    if {[dict size $moves] == 0} {
        return {}
    }

    # room for the moved cells
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    dict for {name move} $moves {
        lassign $move inst x y
        dict set before $name [list $x $y]
    }
    detailed_placement
    set nets {}
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getLocation] eq [dict get $before [$inst getName]]} {
            continue
        }
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    if {$moved > 50} {
        error "clearing via columns moved $moved cells"
    }
    puts "cells moved clear of via columns and for room: $moved, nets routed again for them: [dict size $nets]"
    return $nets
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
    dict for {name net} [clear_columns $report] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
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
