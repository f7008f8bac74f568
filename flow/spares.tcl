source flow/settings.tcl
set checkpoint $build/global_place.odb
source flow/read_design.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# ROWS AND KEEP-OUTS
# Rows are cut back at the notch and around each SRAM's halo, and hard
# blockages cover the notch and the halos, so a spot is free where rows run
# under the whole group and no hard blockage meets it. The clock pins'
# surroundings are kept for the clock muxes and the trunk root.
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach port {clk_core clk_fab clk_reg scan_clk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set margin [dbu $spare_clock_keepout]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# Cells of a group in row order, and the rows that they fill
set group_masters {}
foreach {name kind count} $spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare cell $name is not in the libraries"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend group_masters [list $master $kind$index]
    }
}
set row_height_dbu [dbu $row_height]
set group_width [dbu $spare_group_width]
set layout {}
set x 0
set line 0
foreach item $group_masters {
    set width [[lindex $item 0] getWidth]
    if {$x > 0 && $x + $width > $group_width} {
        set x 0
        incr line
    }
    lappend layout [list {*}$item $x $line]
    incr x $width
}
set group_lines [expr {$line + 1}]

# The row band that holds a group whose lower left corner is at (x, y), or
# an empty list where rows do not run under all of it.
proc group_rows {x y} {
    set orients {}
    for {set line 0} {$line < $::group_lines} {incr line} {
        set row_y [expr {$y + $line * $::row_height_dbu}]
        set found ""
        if {[dict exists $::rows_at $row_y]} {
            foreach segment [dict get $::rows_at $row_y] {
                lassign $segment low high orient
                if {$x >= $low && $x + $::group_width <= $high} {
                    set found $orient
                    break
                }
            }
        }
        if {$found eq ""} {
            return {}
        }
        lappend orients $found
    }
    set x_max [expr {$x + $::group_width}]
    set y_max [expr {$y + $::group_lines * $::row_height_dbu}]
    foreach box $::keepouts {
        lassign $box low_x low_y high_x high_y
        if {$x < $high_x && $low_x < $x_max && $y < $high_y && $low_y < $y_max} {
            return {}
        }
    }
    return $orients
}

# A group's lower left corner for a wanted centre, on the site and row grid
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set site_dbu [dbu $site_width]
proc snap {point} {
    lassign $point x y
    set x [expr {[dbu $x] - $::group_width / 2}]
    set y [expr {[dbu $y] - $::group_lines * $::row_height_dbu / 2}]
    set x [expr {round(double($x) / $::site_dbu) * $::site_dbu}]
    set y [expr {$::row_origin + round(double($y - $::row_origin) / $::row_height_dbu) * $::row_height_dbu}]
    return [list $x $y]
}

# PATTERN
# A grid over the core's box, one point at the centre of each square of about
# the pitch. A square with no row at all lies in the notch and gets no group.
# A point on an SRAM or a keep-out moves to the nearest free spot, searched
# outwards in steps of 0.5 um, most often into a pin channel; if none is
# found within the pitch the stage stops. A moved point that lands within
# half a pitch of a group already placed is dropped.
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set columns [expr {int(ceil([um [$core dx]] / $spare_pitch))}]
set lines [expr {int(ceil([um [$core dy]] / $spare_pitch))}]
set step_x [expr {[um [$core dx]] / $columns}]
set step_y [expr {[um [$core dy]] / $lines}]
proc square_has_rows {x y} {
    set low_x [dbu [expr {$x - $::step_x / 2}]]
    set high_x [dbu [expr {$x + $::step_x / 2}]]
    set low_y [dbu [expr {$y - $::step_y / 2}]]
    set high_y [dbu [expr {$y + $::step_y / 2}]]
    dict for {row_y segments} $::rows_at {
        if {$row_y < $low_y || $row_y > $high_y} {
            continue
        }
        foreach segment $segments {
            if {[lindex $segment 0] < $high_x && [lindex $segment 1] > $low_x} {
                return 1
            }
        }
    }
    return 0
}

set groups {}
set moved 0
set dropped 0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set wanted [list [expr {$core_left + ($column + 0.5) * $step_x}] [expr {$core_bottom + ($line + 0.5) * $step_y}]]
        if {![square_has_rows {*}$wanted]} {
            continue
        }
        set found {}
        for {set radius 0.0} {$radius <= $spare_pitch && $found eq {}} {set radius [expr {$radius + 0.5}]} {
            set candidates {}
            if {$radius == 0.0} {
                set candidates [list [list 0.0 0.0]]
            } else {
                set steps [expr {int(ceil(8 * $radius / 0.5))}]
                for {set index 0} {$index < $steps} {incr index} {
                    set angle [expr {2 * 3.14159265358979 * $index / $steps}]
                    lappend candidates [list [expr {$radius * cos($angle)}] [expr {$radius * sin($angle)}]]
                }
            }
            foreach offset $candidates {
                set point [list [expr {[lindex $wanted 0] + [lindex $offset 0]}] [expr {[lindex $wanted 1] + [lindex $offset 1]}]]
                lassign [snap $point] x y
                set orients [group_rows $x $y]
                if {[llength $orients]} {
                    set found [list $x $y $orients $radius]
                    break
                }
            }
        }
        if {$found eq {}} {
            error [format "no free spot for a spare group within %.0f um of (%.1f, %.1f)" $spare_pitch {*}$wanted]
        }
        lassign $found x y orients radius
        set point [list [um [expr {$x + $group_width / 2}]] [um [expr {$y + $group_lines * $row_height_dbu / 2}]]]
        if {$radius > 0.0} {
            set near 0
            foreach group $groups {
                if {[distance $point [dict get $group point]] < $spare_pitch / 2} {
                    set near 1
                }
            }
            if {$near} {
                incr dropped
                continue
            }
            incr moved
        }
        lappend groups [dict create x $x y $y orients $orients point $point]
    }
}
puts "spare groups: [llength $groups] on a $columns x $lines grid of [format %.1f $step_x] x [format %.1f $step_y] um, $moved moved off SRAMs and keep-outs, $dropped dropped beside another group"

# CLOCK REGIONS
# A group's two flops take the clock nets of the two regions with most
# registers within spare_region_radius of it, or both the one region there:
# a regional gate's output, the ungated root, or the clk_fab or clk_reg root.
# A group with no register that near takes the net of most of its 16
# nearest registers. The tree stage builds each region's tree from that
# net's loads. With one region a group, 1,209 registers had no spare flop of
# their own clock within 25 um (trial database sp1), and 197 with two.
set spare_region_radius 20.0
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} {
            lappend registers [list {*}[centre $inst] $net]
        }
    }
}
if {[llength $registers] == 0} {
    error "no scan flops to take clock regions from"
}
set index 0
foreach group $groups {
    set point [dict get $group point]
    set near [lsort -real -index 0 [lmap register $registers {
        list [distance $point [lrange $register 0 1]] [lindex $register 2]
    }]]
    set votes {}
    foreach item $near {
        if {[lindex $item 0] > $spare_region_radius} {
            break
        }
        dict incr votes [lindex $item 1]
    }
    if {[dict size $votes] == 0} {
        foreach item [lrange $near 0 15] {
            dict incr votes [lindex $item 1]
        }
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 [concat {*}[lmap {net count} $votes {
        list [$net getName] $count
    }]]]]
    set clocks [lmap {name count} [lrange $ranked 0 3] {$block findNet $name}]
    if {[llength $clocks] == 1} {
        lappend clocks [lindex $clocks 0]
    }
    lset groups $index [dict set group clocks $clocks]
    incr index
}

# CELLS
# Gates and ties are dont_touch, so that repair neither resizes nor removes
# them. Flops are left free, because the tree builder stops on a dont_touch
# register. The flops have a tie of their own.
proc tie_net {group_name} {
    global block db spare_tie tie_count tie_loads tie_current
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${group_name}_tie$tie_count]
    set net [odb::dbNet_create $block ${group_name}_tie$tie_count]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    incr tie_count
    set tie_loads 0
    set tie_current $net
    return $tie
}

set counts {}
set index 0
set report [open $build/spare_groups.txt w]
foreach group $groups {
    set group_name [format "%s%02d" $spare_prefix $index]
    set x [dict get $group x]
    set y [dict get $group y]
    set orients [dict get $group orients]
    set tie_count 0
    set tie_loads $spare_tie_loads
    set tie_current NULL
    set flops_seen 0
    set cells {}
    foreach item $layout {
        lassign $item master label offset line
        set inst [odb::dbInst_create $block $master ${group_name}_$label]
        lappend cells $inst
        set flop [$master isSequential]
        if {$flop} {
            [$inst findITerm CLK] connect [lindex [dict get $group clocks] [expr {$flops_seen % [llength [dict get $group clocks]]}]]
            if {$flops_seen == 0} {
                set tie_loads $spare_tie_loads
            }
            incr flops_seen
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || ($flop && [[$iterm getMTerm] getName] eq "CLK")} {
                continue
            }
            if {$tie_loads >= $spare_tie_loads} {
                lappend cells [tie_net $group_name]
            }
            $iterm connect $tie_current
            incr tie_loads
        }
    }

    # Cells fill the group's rows west to east, and the ties follow on the
    # last row.
    set line_x [lrepeat $group_lines 0]
    foreach inst $cells {
        set line -1
        foreach item $layout {
            if {"${group_name}_[lindex $item 1]" eq [$inst getName]} {
                set line [lindex $item 3]
            }
        }
        if {$line < 0} {
            set line [expr {$group_lines - 1}]
        }
        set offset [lindex $line_x $line]
        $inst setOrient [lindex $orients $line]
        $inst setLocation [expr {$x + $offset}] [expr {$y + $line * $row_height_dbu}]
        $inst setPlacementStatus PLACED
        lset line_x $line [expr {$offset + [[$inst getMaster] getWidth]}]
        dict incr counts [[$inst getMaster] getName]
    }
    puts $report [format "%s at (%.1f, %.1f) %d cells, flops on %s" $group_name {*}[dict get $group point] [llength $cells] \
        [join [lmap net [dict get $group clocks] {$net getName}] " and "]]
    incr index
}
close $report

# Supplies are joined before dont_touch is set, since global_connect skips
# dont_touch cells.
global_connect
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match $spare_prefix* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# REACH
# The largest distance from a register or logic cell to the centre of its
# nearest group, at global placement.
set points [lmap group $groups {dict get $group point}]
set reach 0.0
set farthest ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match $spare_prefix* [$inst getName]]} {
        continue
    }
    set here [centre $inst]
    set nearest 1e9
    foreach point $points {
        set nearest [expr {min($nearest, [distance $here $point])}]
    }
    if {$nearest > $reach} {
        set reach $nearest
        set farthest [$inst getName]
    }
}

# The same for registers and the spare flops of their own clock net, by
# region. It is reported and not held to a limit.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] isSequential]} {
        dict lappend spare_flops [[$inst findITerm CLK] getNet] [centre $inst]
    }
}
puts [format "%-36s %9s %11s %14s %16s" "clock net" registers spare_flops reach_um "beyond reach"]
foreach net [lsort -unique [lmap register $registers {lindex $register 2}]] {
    set flop_points [expr {[dict exists $spare_flops $net] ? [dict get $spare_flops $net] : {}}]
    set count 0
    set region_reach 0.0
    set beyond 0
    foreach register $registers {
        if {[lindex $register 2] ne $net} {
            continue
        }
        incr count
        set nearest 1e9
        foreach point $flop_points {
            set nearest [expr {min($nearest, [distance [lrange $register 0 1] $point])}]
        }
        set region_reach [expr {max($region_reach, $nearest)}]
        if {$nearest > $spare_reach} {
            incr beyond
        }
    }
    puts [format "%-36s %9d %11d %14s %16d" [$net getName] $count [llength $flop_points] \
        [expr {[llength $flop_points] ? [format %.1f $region_reach] : "none"}] $beyond]
}

set total 0
dict for {name count} $counts {
    puts [format "spare cells %-24s %5d" $name $count]
    incr total $count
}
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        incr placed
    }
}
puts [format "spare cells: %d in %d groups, %.2f%% of %d placed cells" $total [llength $groups] [expr {100.0 * $total / $placed}] $placed]
puts [format "spare reach: %.1f um at most, from %s (limit %.1f um)" $reach $farthest $spare_reach]
if {$reach > $spare_reach} {
    error [format "a cell lies %.1f um from its nearest spare group, over %.1f um" $reach $spare_reach]
}

write_db $build/spares.odb
