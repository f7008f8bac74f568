source flow/settings.tcl
source flow/read_design.tcl
read_verilog $build/synth.v
link_design bojnurd
set block [ord::get_db_block]
set db [ord::get_db]

# SYNTHESIS BUFFERS
# ABC buffers every fanout for an unplaced netlist. They are removed here and
# rebuilt from placement by repair_design.
remove_buffers

# SCAN FLOPS
# Every plain flop becomes its scan twin before the die is sized, since the
# twin is larger. The reset synchronizers map to DFFASRHQN and stay out.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_master_of $master_name]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_master_of $master_name]] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

# DIE SIZE
# The outline is fixed at the RTL freeze, so that a change of synthesis cannot
# move it. It was sized so that the L (0.82 of W x H) held the cells and the
# SRAMs at the starting utilization; the utilization it now gives is reported.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set width $die_width
set height $die_height
set l_area [expr {$width * $height * (1.0 - (1.0 - $notch_x) * (1.0 - $notch_y))}]
puts [format "cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, %.1f%% of the L" \
    $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

initialize_floorplan \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]] \
    -site $site
source $platform/openRoad/make_tracks.tcl

# NOTCH
# Rows are cut back to the notch's west edge, a hard placement blockage covers
# it, and an obstruction on every metal keeps wires and grid out.
set notch_left [expr {$notch_x * $width}]
set notch_bottom [expr {$notch_y * $height}]
set notch_dbu [lmap value [list $notch_left $notch_bottom $width $height] {ord::microns_to_dbu $value}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $notch_dbu 1]} {
        continue
    }
    set site_width [[$row getSite] getWidth]
    set sites [expr {([lindex $notch_dbu 0] - [$box xMin]) / $site_width}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set master_site [$row getSite]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $master_site {*}$origin $orient HORIZONTAL $sites $site_width
}
create_blockage -region [list $notch_left $notch_bottom $width $height]
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch_dbu
    }
}

# SRAMS
# One row under the notch, from about 0.4W to the east end. Each pair faces
# its pins across a shared channel, so the west SRAM of a pair is mirrored.
set by_name {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ram_master} {
        dict set by_name [$inst getName] $inst
    }
}
set srams [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
set ram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set ram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
set row_east [expr {$width - $core_margin}]
set row_west [expr {$sram_start * $width}]
set pair_width [expr {2 * $ram_width + $sram_channel}]
set pair_gap [expr {($row_east - $row_west - 4 * $pair_width) / 3.0}]
# A gap between pairs must hold an M9 strap of each supply, or the rails in
# it are cut off from the grid. A narrower gap is closed.
if {$pair_gap < $m9_pitch + 2 * $sram_halo} {
    set pair_gap 0.0
    set row_west [expr {$row_east - 4 * $pair_width}]
}
set ram_y [expr {floor(($notch_bottom - $sram_halo - $ram_height) / $row_height) * $row_height}]
set index 0
foreach sram $srams {
    set pair [expr {$index / 2}]
    set x [expr {$row_west + $pair * ($pair_width + $pair_gap)}]
    if {$index % 2} {
        set x [expr {$x + $ram_width + $sram_channel}]
        set orient R0
    } else {
        set orient MY
    }
    set x [expr {round($x * 1000) / 1000.0}]
    place_macro -macro_name [$sram getName] -location [list $x $ram_y] -orientation $orient
    $sram setPlacementStatus LOCKED
    create_blockage -region [list [expr {$x - $sram_halo}] [expr {$ram_y - $sram_halo}] \
        [expr {$x + $ram_width + $sram_halo}] [expr {$ram_y + $ram_height + $sram_halo}]]
    incr index
}

# PINS
# Fetch data is grouped by the lane pair that takes each entry (entry e goes
# to lane e mod 8) and placed level with the pairs, pair 0 to the north.
proc port_names {pattern} {
    return [lmap port [get_ports $pattern] {get_name $port}]
}
proc west {low high} {
    return "left:[expr {$low * $::height}]-[expr {$high * $::height}]"
}
set entry_bits [expr {512 / $entries_per_beat}]
set lanes [expr {2 * $lane_pairs}]
set band_low 0.46
set band_high 0.94
set band [expr {($band_high - $band_low) / $lane_pairs}]
for {set pair 0} {$pair < $lane_pairs} {incr pair} {
    set bits {}
    for {set entry 0} {$entry < $entries_per_beat} {incr entry} {
        if {($entry % $lanes) / 2 != $pair} {
            continue
        }
        for {set bit 0} {$bit < $entry_bits} {incr bit} {
            lappend bits "fab_rsp_data\[[expr {$entry * $entry_bits + $bit}]\]"
        }
    }
    set high [expr {$band_high - $pair * $band}]
    set_io_pin_constraint -region [west [expr {$high - $band}] $high] -pin_names $bits
}
set_io_pin_constraint -region [west 0.38 0.45] \
    -pin_names [port_names {fab_req_* fab_rsp_valid fab_rsp_ready}]
set_io_pin_constraint -region [west 0.24 0.29] -pin_names {rst_core_n rst_fab_n}
set_io_pin_constraint -region [west 0.03 0.22] -pin_names [port_names {scan_* test_mode}]
set_io_pin_constraint -region "top:0-[expr {$notch_x * $width - 2}]" \
    -pin_names [concat [port_names reg_*] rst_reg_n]
set_io_pin_constraint -region "bottom:0-[expr {$sram_start * $width}]" -pin_names [port_names prog_*]
set_io_pin_constraint -region "bottom:[expr {$sram_start * $width}]-$width" -pin_names [port_names rd_*]

# Clock pins sit at fixed heights on M4 tracks. clk_core enters at about 35%
# of the height, so the trunk reaches both ends of the L over similar lengths.
set track_offset 0.012
set track_pitch 0.048
foreach {clock fraction} [list scan_clk 0.31 clk_fab 0.33 clk_core $clk_core_height clk_reg 0.97] {
    set y [expr {$track_offset + round(($fraction * $height - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $clock -layer $pin_layer_west -location [list 0.096 $y] -pin_size {0.192 0.024} \
        -force_to_die_boundary
}
place_pins -hor_layers $pin_layer_west -ver_layers $pin_layer_south -corner_avoidance 2 \
    -exclude "top:$notch_left-$width" -exclude "right:$notch_bottom-$height"

write_db $build/floorplan.odb
