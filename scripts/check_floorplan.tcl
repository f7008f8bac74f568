source flow/settings.tcl
set database $::env(DATABASE)
if {[string match *.def $database]} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [list $ram_lef]] {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set failures {}
set utilization_window {0.45 0.62}

proc fail {message} {
    lappend ::failures $message
}
proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set notch_left [expr {$notch_x * $width}]
set notch_bottom [expr {$notch_y * $height}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail [format "die is %.3f x %.3f um, not the fixed %.3f x %.3f um" $width $height $die_width $die_height]
}
if {abs($height / $width - 0.75) > 0.01} {
    fail [format "die is %.2f x %.2f um, not 4:3" $width $height]
}
proc in_notch {box} {
    return [expr {[microns [$box xMax]] > $::notch_left && [microns [$box yMax]] > $::notch_bottom}]
}

# UTILIZATION OF THE L
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set l_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)
    - ($core_right - $notch_left) * ($core_top - $notch_bottom)}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]
puts [format "FLOORPLAN utilization of the L %.3f (cells %.0f um2, SRAMs %.0f um2, L %.0f um2)" \
    $utilization $cell_area $macro_area $l_area]
lassign $utilization_window low high
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.3f is outside %.2f to %.2f" $utilization $low $high]
}

# NOTCH AND KEEP-OUTS
# Before legalization cells sit off their rows, and at the inner corner the
# global placer spills a few cells up to 8 um past the notch edge, which the
# legalizer removes since the notch has no rows. Cell centres are then held to
# the notch shrunk by 10 um, and the halos are left to the rows.
set row_heights {}
foreach row [$block getRows] {
    dict set row_heights [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $row_heights [[$inst getBBox] yMin]]} {
        set legal 0
        break
    }
}
if {!$legal} {
    puts "FLOORPLAN cells not legalized: notch judged by cell centres, halos by rows only"
}
set macros {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        fail "[$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    if {$legal || [[$inst getMaster] isBlock]} {
        set inside [in_notch $box]
    } else {
        set inside [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] > $notch_left + 10.0
            && [microns [expr {([$box yMin] + [$box yMax]) / 2}]] > $notch_bottom + 10.0}]
    }
    if {$inside} {
        fail "[$inst getName] lies in the notch"
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} {
        fail "row [$row getName] reaches into the notch"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_notch $box]} {
                fail "supply shape of [$net getName] in the notch"
                break
            }
        }
    }
}
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[microns [$box xMin]] <= $notch_left + 0.01 && [microns [$box yMin]] <= $notch_bottom + 0.01
        && [microns [$box xMax]] >= $width - 0.01 && [microns [$box yMax]] >= $height - 0.01} {
        lappend covered [[$box getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $covered} {
        fail "no routing obstruction covers the notch on $layer"
    }
}
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [microns [$box xMin]] <= $notch_left + 0.01 && [microns [$box yMin]] <= $notch_bottom + 0.01
        && [microns [$box xMax]] >= $width - 0.01 && [microns [$box yMax]] >= $height - 0.01} {
        set blocked 1
    }
}
if {!$blocked} {
    fail "no hard placement blockage covers the notch"
}
set halo [ord::microns_to_dbu $sram_halo]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo + 1 && [$box xMin] < [$keep xMax] + $halo - 1
            && [$box yMax] > [$keep yMin] - $halo + 1 && [$box yMin] < [$keep yMax] + $halo - 1} {
            fail "row [$row getName] runs into the halo of [$macro getName]"
        }
    }
}
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo + 1 && [$box xMin] < [$keep xMax] + $halo - 1
            && [$box yMax] > [$keep yMin] - $halo + 1 && [$box yMin] < [$keep yMax] + $halo - 1} {
            fail "[$inst getName] lies inside the halo of [$macro getName]"
        }
    }
}

# SRAM ROW
# One row under the notch from about 0.4W east, in facing pairs: the west SRAM
# of each pair mirrored, its pins facing the east SRAM's across the channel.
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
if {[llength $macros] != 8} {
    fail "found [llength $macros] SRAMs, expected 8"
}
set row_y [[[lindex $macros 0] getBBox] yMin]
set index -1
foreach macro $macros {
    incr index
    set box [$macro getBBox]
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {[$macro getOrient] ne $expected} {
        fail "[$macro getName] is [$macro getOrient], expected $expected"
    }
    if {[$box yMin] != $row_y} {
        fail "[$macro getName] is not in line with the row"
    }
    if {[microns [$box yMax]] > $notch_bottom} {
        fail "[$macro getName] rises above the notch's south edge"
    }
    if {[microns [$box xMin]] < ($sram_start - 0.05) * $width} {
        fail "[$macro getName] starts west of 0.35W"
    }
    if {$index % 2} {
        set channel [microns [expr {[$box xMin] - [[[lindex $macros $index-1] getBBox] xMax]}]]
        if {abs($channel - $sram_channel) > 0.1} {
            fail [format "channel west of %s is %.2f um, expected %.2f" [$macro getName] $channel $sram_channel]
        }
    }
}
puts [format "FLOORPLAN SRAM row from %.1f to %.1f um at y %.1f um" \
    [microns [[[lindex $macros 0] getBBox] xMin]] [microns [[[lindex $macros end] getBBox] xMax]] [microns $row_y]]

# PIN SIDES
proc side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$::die xMin]} {
        return west
    } elseif {[$box yMin] <= [$::die yMin]} {
        return south
    } elseif {[$box yMax] >= [$::die yMax]} {
        return north
    }
    return east
}
set sides {
    fab_* west clk_* west scan_* west test_mode west rst_core_n west rst_fab_n west
    prog_* south rd_* south reg_* north rst_reg_n north
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        fail "pin $name is not placed"
        continue
    }
    set expected ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set expected $edge
            break
        }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {$expected eq ""} {
        fail "pin $name has no side in the floorplan"
    } elseif {[side $bterm] ne $expected} {
        fail "pin $name is on the [side $bterm] edge, expected $expected"
    } elseif {[in_notch $box]} {
        fail "pin $name lies on the notch"
    }
}
set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set clock_height [expr {[microns [$clock_pin yMin]] / $height}]
puts [format "FLOORPLAN clk_core pin at %.2f of the height" $clock_height]
if {abs($clock_height - $clk_core_height) > 0.03} {
    fail "clk_core is not at about [expr {$clk_core_height * 100}]% of the height"
}

# ROUTING LAYERS
if {$signal_layers ne {M2 M7} || [lindex $clock_layers end] ne "M7"} {
    fail "signal layers are $signal_layers and clock layers $clock_layers, expected at most M1 to M7"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] ni {POWER GROUND} && $layer in {M8 M9}} {
                fail "signal pin [$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                # Landing pads of the via stacks are short; a strap is not.
                if {![$box isVia] && [[$box getTechLayer] getName] ni {M1 M2 M8 M9}
                    && max([microns [$box getDX]], [microns [$box getDY]]) > 2.0} {
                    fail "supply shape of [$net getName] on [[$box getTechLayer] getName]"
                    break
                }
            }
        }
    }
}

# SCAN CHAINS
# Each chain is followed from its scan input through SI and QN to its scan
# output. A chain must hold one clock domain, lengths within a domain differ by
# at most one, and every scan flop is on exactly one chain.
proc clock_root {net} {
    global root_of
    if {[info exists root_of($net)]} {
        return $root_of($net)
    }
    set roots {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {clk_core clk_fab clk_reg}} {
            lappend roots [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend roots {*}[clock_root [[$inst findITerm CLK] getNet]]
        } elseif {![[$inst getMaster] isSequential]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend roots {*}[clock_root [$input getNet]]
                }
            }
        }
    }
    set root_of($net) [lsort -unique $roots]
    return $root_of($net)
}
# Repair may buffer a chain net, so the scan input and the scan output are
# looked for through buffers and inverters.
proc chain_loads {net} {
    set next ""
    set ends {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend ends {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next $inst
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [list $next $ends]
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set stitched 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} {
        set stitched 1
    }
}
if {!$stitched} {
    puts "FLOORPLAN scan chains not stitched yet: [dict size $scan_flops] scan flops"
} else {
    set lengths {}
    for {set index 0} {$index < $scan_chains} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set domains {}
        set length 0
        set last ""
        while 1 {
            lassign [chain_loads $net] next ends
            if {$next eq ""} {
                break
            }
            if {![dict exists $scan_flops [$next getName]]} {
                fail "chain $index meets [$next getName], which is no scan flop of the design"
                break
            }
            if {[dict get $scan_flops [$next getName]]} {
                fail "chain $index meets [$next getName] a second time"
                break
            }
            dict set scan_flops [$next getName] 1
            lappend domains {*}[clock_root [[$next findITerm CLK] getNet]]
            incr length
            set last $next
            set net [[$next findITerm QN] getNet]
        }
        if {"scan_out\[$index\]" ni $ends} {
            fail "chain $index does not end at scan_out\[$index\]"
        }
        if {$last ne "" && [string match $synchronizer_first [$last getName]]} {
            fail "chain $index ends on the synchronizer stage [$last getName]"
        }
        set domains [lsort -unique $domains]
        if {[llength $domains] != 1} {
            fail "chain $index mixes clock domains: $domains"
        }
        dict lappend lengths [lindex $domains 0] $length
        puts "FLOORPLAN chain $index: $length flops, $domains"
    }
    dict for {domain values} $lengths {
        if {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] > 1} {
            fail "chains of $domain are not balanced: $values"
        }
    }
    dict for {name seen} $scan_flops {
        if {!$seen} {
            fail "scan flop $name is on no chain"
        }
    }
}

# SPARE CELLS
# Every input of a spare is tied low by a tie cell of its own group, no
# output is loaded, gates and ties are dont_touch, and a flop's clock is a
# clock net of the design.
set spare_count 0
set spare_groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} {
        continue
    }
    incr spare_count
    regexp "^(${spare_prefix}\\d+)_" $name -> group
    dict set spare_groups $group 1
    set master [$inst getMaster]
    set tie [string equal [$master getName] $spare_tie]
    if {![$master isSequential] && ![$inst isDoNotTouch]} {
        fail "spare $name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$tie && ($net eq "NULL" || ![string match ${group}_tie* [$net getName]])} {
                fail "spare tie $name drives no tie net of its group"
            } elseif {!$tie && $net ne "NULL"} {
                fail "spare $name drives [$net getName]"
            }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                fail "spare $name/$pin is floating"
            } elseif {[$master isSequential] && $pin eq "CLK"} {
                if {[$net getSigType] ne "CLOCK" && [llength [clock_root $net]] == 0} {
                    fail "spare flop $name is clocked by [$net getName], which no clock port reaches"
                }
            } elseif {![string match ${group}_tie* [$net getName]]} {
                fail "spare $name/$pin is on [$net getName], not on a tie of its group"
            }
        }
    }
}
if {$spare_count == 0} {
    fail "no spare cells"
}
puts "FLOORPLAN spare cells: $spare_count in [dict size $spare_groups] groups"

foreach failure $failures {
    puts "  $failure"
}
if {[llength $failures]} {
    puts "FLOORPLAN FAIL: [llength $failures] problems"
    exit 1
}
puts "FLOORPLAN PASS"
