# ECO EDITS
# An edit round records every cell's master and every net's pin count, lets
# repair work, legalizes the new and resized cells around the locked rest, and
# takes up the wires of every net that they touch, for incremental routing.

proc record_design {} {
    set block [ord::get_db_block]
    set ::eco_masters {}
    foreach inst [$block getInsts] {
        dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    }
    set ::eco_pin_counts {}
    foreach net [$block getNets] {
        dict set ::eco_pin_counts [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    }
}

proc changed_insts {} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_masters $name] || [dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Unchanged cells are locked, so that only the cells that repair added or
# resized move in legalization.
proc legalize_changed {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_masters $name]
            && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Every net on a new or resized cell, or whose pins changed, loses its wires.
# Call between global_route -start_incremental and -end_incremental.
proc remove_changed_wires {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {![dict exists $::eco_pin_counts [$net getName]] || [dict get $::eco_pin_counts [$net getName]] != $count} {
            dict set nets [$net getName] $net
        }
    }
    set changed [changed_insts]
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
