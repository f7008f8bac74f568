source flow/settings.tcl
set checkpoint $build/tapcell.odb
source flow/read_design.tcl
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Each rail takes a via stack from every M9 strap of its net that crosses it,
# so nothing else may lie over a rail: the M8 straps run in the gap halfway
# between two rails and only tie the M9 straps of their net together. M8
# leaves out the band of the SRAM row, where the stacks to the SRAM pins
# stand in its way.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset [expr {$m9_pitch / 4}]

set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set band_bottom $core_top
set band_top $core_bottom
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set band_bottom [expr {min($band_bottom, [ord::dbu_to_microns [$box yMin]] - $sram_halo)}]
        set band_top [expr {max($band_top, [ord::dbu_to_microns [$box yMax]] + $sram_halo)}]
    }
}

# M8 PAIRS
# Below the SRAM band and above it, each pair is a VDD strap and a VSS strap
# half a pitch higher. Offsets run from the core's bottom edge to a strap's
# centre.
set upper_row [expr {int(ceil(($band_top - $core_bottom) / $row_height))}]
foreach {first_row top} [list 0 $band_bottom $upper_row [expr {$core_top - $row_height}]] {
    set offset [expr {($first_row + 0.5) * $row_height}]
    set count [expr {int(floor(($top - $core_bottom - $offset - $m8_pitch / 2 - $m8_width) / $m8_pitch)) + 1}]
    if {$count < 1} {
        continue
    }
    add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
        -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset $offset -number_of_straps $count -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The M9 pitch is below the SRAM width, so a strap of each supply crosses
# every SRAM and drops a stack to its M4 pins.
define_pdn_grid -name sram -macro -cells $ram_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114}

pdngen

# CHECK
# pdngen accepts a rail that reaches the grid through a single via, so every
# crossing of a rail and an M9 strap of its net is held to have its stack.
set missing 0
foreach net_name {VDD VSS} {
    set rails {}
    set straps {}
    set stacks {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
                    dict lappend stacks [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            } elseif {[[$box getTechLayer] getName] eq "M2"} {
                lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
            } elseif {[[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    if {[llength $rails] == 0 || [llength $straps] == 0} {
        error "$net_name has no M2 rails or no M9 straps"
    }
    foreach rail $rails {
        lassign $rail left right y
        set centres {}
        if {[dict exists $stacks $y]} {
            set centres [dict get $stacks $y]
        }
        foreach strap $straps {
            lassign $strap strap_left strap_right bottom top
            if {$strap_left < $left || $strap_right > $right || $y < $bottom || $y > $top} {
                continue
            }
            set found 0
            foreach x $centres {
                if {$x > $strap_left && $x < $strap_right} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                incr missing
            }
        }
    }
}
puts "rail and strap crossings without a stack: $missing"
if {$missing > 0} {
    error "$missing crossings of a rail and an M9 strap of its net have no via stack"
}

write_db $build/pdn.odb
