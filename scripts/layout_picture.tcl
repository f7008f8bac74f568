source flow/settings.tcl

set database $::env(DATABASE)
set dump_path $::env(DUMP)
file delete -force $dump_path
set lines {}
set port_regions {clk_core free clk_fab clk_fab clk_reg clk_reg}
set tree_cells {clock_free* clock_drive_* clock_distribution_* clock_branch_*}
set net_classes {clock_trunk* trunk clock_tap_* trunk clock_region_* region clock_spread_* region clock_distribution_* region}

proc microns {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc box_text {box} {
    return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

proc centre_text {box} {
    return "[microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Walks up from a clock net through buffers and inverters to the first gate,
# or through the clock muxes to a functional clock port, since the scan clock
# and the mode inputs are not in the list. Results are kept per net.
proc clock_source {net} {
    set key [$net getName]
    if {[dict exists $::sources $key]} {
        return [dict get $::sources $key]
    }
    dict set ::sources $key none
    set result none
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[dict exists $::port_regions [$bterm getName]]} {
                set result [dict get $::port_regions [$bterm getName]]
            }
        }
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [string match *memory_gate* [$inst getName]]} {
            # A bank gate clocks only its SRAM, so the SRAM keeps the region above it
            set result [clock_source [[$inst findITerm CLK] getNet]]
        } elseif {[string match ICG* $master]} {
            set result [string map {\\ {} [ {} ] {} .icg {} .gate {} . _} [$inst getName]]
        } else {
            set found {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set source [clock_source [$iterm getNet]]
                    if {$source ne "none" && $source ni $found} {
                        lappend found $source
                    }
                }
            }
            if {[llength $found] == 1} {
                set result [lindex $found 0]
            }
        }
    }
    dict set ::sources $key $result
    return $result
}

set failed [catch {
    if {![file readable $database]} {
        error "database $database not found"
    }
    read_db $database
    set block [ord::get_db_block]
    set die [$block getDieArea]
    lappend lines "die [box_text $die]"

    # NOTCH AND SRAMS
    set notches 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            lappend lines "notch [box_text $box]"
            incr notches
        }
    }
    if {$notches != 1} {
        error "expected one placement blockage in the north-east corner, found $notches"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend lines "sram [box_text [$inst getBBox]]"
        }
    }

    # REGISTERS AND CLOCK CELLS
    # A register or SRAM takes the region of its clock pin, and a clock tree
    # cell the region of the clock it drives. The SRAM's LEF does not mark its
    # clock pin, so the pin on a clock net is taken. Fill and taps have no
    # signal pin.
    set sources {}
    set region_of {}
    set boxes {}
    set cells {}
    set registers {}
    set frontier {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        set inputs {}
        set clock_pin NULL
        set clock_out NULL
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ([$master isBlock] && [$net getSigType] eq "CLOCK")} {
                    set clock_pin $iterm
                } else {
                    lappend inputs $net
                }
            } elseif {[$net getSigType] eq "CLOCK"} {
                set clock_out $net
            }
        }
        if {$clock_pin eq "NULL" && $clock_out eq "NULL" && [llength $inputs] == 0} {
            continue
        }
        if {![$master isBlock]} {
            dict set boxes $name [box_text [$inst getBBox]]
            dict set cells $name $inst
        }
        if {[string match ICG* [$master getName]]} {
            dict set region_of $name [clock_source [[$inst findITerm GCLK] getNet]]
        } elseif {$clock_pin ne "NULL"} {
            set region [clock_source [$clock_pin getNet]]
            dict set region_of $name $region
            dict incr registers $region
            foreach net $inputs {
                lappend frontier $net $region
            }
        } elseif {$clock_out ne "NULL"} {
            dict set region_of $name [clock_source $clock_out]
        }
    }
    if {[dict size $boxes] == 0} {
        error "no placed cells"
    }
    if {[dict size $region_of] == 0} {
        error "no registers found"
    }

    # LOGIC
    # Each logic cell takes the region of the nearest register that it drives,
    # found by walking back from every register input one cell per step.
    set seen {}
    while {[llength $frontier]} {
        set next {}
        foreach {net region} $frontier {
            set key [$net getName]
            if {[dict exists $seen $key]} {
                continue
            }
            dict set seen $key 1
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            set name [$inst getName]
            if {[dict exists $region_of $name] || ![dict exists $boxes $name]} {
                continue
            }
            dict set region_of $name $region
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet] $region
                }
            }
        }
        set frontier $next
    }
    # Cells that drive no register, such as output drivers, take the region of
    # a cell that drives them.
    set pending {}
    foreach name [dict keys $cells] {
        if {![dict exists $region_of $name]} {
            lappend pending $name
        }
    }
    while {[llength $pending]} {
        set left {}
        foreach name $pending {
            set region none
            foreach iterm [[dict get $cells $name] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set driver [driver_of [$iterm getNet]]
                    if {$driver ne "NULL" && [dict exists $region_of [[$driver getInst] getName]]} {
                        set region [dict get $region_of [[$driver getInst] getName]]
                        break
                    }
                }
            }
            if {$region eq "none"} {
                lappend left $name
            } else {
                dict set region_of $name $region
            }
        }
        if {[llength $left] == [llength $pending]} {
            break
        }
        set pending $left
    }

    set counts {}
    dict for {name box} $boxes {
        set region none
        if {[dict exists $region_of $name]} {
            set region [dict get $region_of $name]
        }
        dict incr counts $region
        lappend lines "cell $box $region"
    }
    foreach region [lsort [dict keys $counts]] {
        set count 0
        if {[dict exists $registers $region]} {
            set count [dict get $registers $region]
        }
        puts [format "%-12s %6d cells, %5d registers and SRAMs" $region [dict get $counts $region] $count]
    }

    # TRUNK
    # The root nets run from the clk_core pin to the trunk's root buffer. A
    # routed net is drawn by its wires, any other from driver to loads.
    if {[$block findNet clock_trunk] eq "NULL"} {
        error "no clock_trunk net in $database"
    }
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq "clk_core" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet] trunk
        }
    }
    set trunk_root [$block findInst clock_trunk_root]
    if {$trunk_root ne "NULL"} {
        lappend nets [[$trunk_root findITerm A] getNet] trunk
    }
    foreach net [$block getNets] {
        foreach {pattern class} $net_classes {
            if {[string match $pattern [$net getName]]} {
                lappend nets $net $class
                break
            }
        }
    }
    set routed 0
    set unrouted 0
    foreach {net class} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr routed
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            set points {}
            set point {}
            while {1} {
                set opcode [$decoder next]
                if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                    break
                }
                if {$opcode == $odb::dbWireDecoder_JUNCTION} {
                    set point [dict get $points [$decoder getJunctionValue]]
                } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                    dict set points [$decoder getJunctionId] $point
                } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                    set point {}
                } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                    set next [lmap value [lrange [$decoder getPoint] 0 1] {microns $value}]
                    dict set points [$decoder getJunctionId] $next
                    if {[llength $point] && $next ne $point} {
                        lappend lines "wire $class $point $next"
                    }
                    set point $next
                }
            }
        } else {
            incr unrouted
            set driver [driver_of $net]
            if {$driver ne "NULL"} {
                set start [centre_text [[$driver getInst] getBBox]]
            } elseif {[llength [$net getBTerms]]} {
                set start [centre_text [[lindex [$net getBTerms] 0] getBBox]]
            } else {
                error "trunk net [$net getName] has no driver"
            }
            foreach iterm [$net getITerms] {
                if {$iterm ne $driver} {
                    lappend lines "line $class $start [centre_text [[$iterm getInst] getBBox]]"
                }
            }
        }
    }
    puts "trunk: [expr {[llength $nets] / 2}] nets, $routed routed, $unrouted drawn from driver to loads"

    # MARKERS
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set kind ""
        if {[regexp {^spare_\d+_inv0$} $name]} {
            set kind spare
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set kind gate
        } elseif {[string match clock_trunk_* $name]} {
            set kind trunk
        } else {
            foreach pattern $tree_cells {
                if {[string match $pattern $name]} {
                    set kind tree
                }
            }
        }
        if {$kind ne ""} {
            lappend lines "mark $kind $name [centre_text [$inst getBBox]]"
        }
    }

    lappend lines end
    set file [open $dump_path w]
    puts $file [join $lines \n]
    close $file
} message]

if {$failed} {
    puts stderr $::errorInfo
    puts "layout picture: $message"
    exit 1
}
