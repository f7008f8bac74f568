source flow/settings.tcl
set checkpoint $build/route.odb
set corners {slow fast typical}
source flow/read_design.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# The kit has one set of extraction rules, so every corner reads the same
# parasitics of the routed database.
foreach corner $corners {
    read_spef -corner $corner $build/route_rc/bojnurd.spef
}

proc report_corners {title} {
    puts "\n$title"
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}
report_corners "BEFORE ECO (extracted)"

# REPAIR
# Slew and capacitance, then setup and hold at every corner on the extracted
# parasitics. Pins are not swapped, so that a cell whose master is unchanged
# keeps its wires. Unchanged cells are then locked, so that only the cells that
# repair added or resized move in legalization.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pin_counts {}
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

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

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net on a new or resized cell, or whose pins changed, loses its wires
# and is routed again.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set nets {}
foreach net [$block getNets] {
    set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $pin_counts [$net getName]] || [dict get $pin_counts [$net getName]] != $count} {
        dict set nets [$net getName] $net
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO cells added or resized: [llength $changed], nets routed again: [dict size $nets]"
global_route -end_incremental

# ROUTE
# Sixteen passes at most. The main route was down to 15 markers after six
# passes and spent 17 more minutes on them, to pass 37.
# The router can stop on a pin that has lost its access point to a new
# neighbour (DRT-1231), on a net whose wires were kept. Every net of the cell
# that it names loses its wires and is routed again, up to three times.
set attempt 0
while {[llength $changed] > 0} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $build/eco_drc.rpt \
            -droute_end_iter 16 \
            -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $output]
    incr attempt
    if {![string match *DRT-1231* $message] || [llength $blocked] == 0 || $attempt > 3} {
        error $message
    }
    global_route -start_incremental
    foreach {line pin_name} $blocked {
        set split [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$split - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "DRT-1231 names $pin_name, which is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            puts "routing again after DRT-1231 at $pin_name: [$net getName]"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
}
if {![design_is_routed]} {
    error "unrouted nets remain after the ECO"
}
global_connect

# Figures after the ECO come from a fresh extraction at sign-off.
write_db $build/eco.odb
