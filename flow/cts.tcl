source flow/settings.tcl
set checkpoint $build/place.odb
source flow/read_design.tcl
source $platform/setRC.tcl
read_sdc constraints/func.sdc
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_at {inst point} {
    $inst setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
    $inst setPlacementStatus PLACED
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc load_iterms {net} {
    return [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock pins reached from a net through buffers and inverters.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [load_iterms $net] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[clock_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Late arrival at the slow corner: count, minimum, mean and maximum in ps.
proc arrivals {iterms} {
    set values {}
    foreach iterm $iterms {
        set pin [sta_pin $iterm]
        if {$pin eq "NULL" || $pin eq ""} {
            error "no timing pin for [[$iterm getInst] getName]"
        }
        lappend values [get_property $pin arrival_max_rise]
    }
    if {[llength $values] == 0} {
        error "no clock sinks to measure"
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set sorted [lsort -real $values]
    return [list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

proc report_corners {} {
    puts [format "%-6s %12s %12s %12s %12s" corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach check {max min} {
            lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $check]}]
            lappend figures [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]
        }
        puts [format "%-6s %12.1f %12.1f %12.1f %12.1f" $corner {*}$figures]
    }
}

# TRUNK GEOMETRY
# The hub stands west of the SRAM row and just below the notch, the north
# branch runs up the west arm, and the east branch drops west of the SRAMs into
# the south strip and runs east under them.
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set sram_west $width
set sram_bottom $height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ram_master} {
        set sram_west [expr {min($sram_west, [um [[$inst getBBox] xMin]])}]
        set sram_bottom [expr {min($sram_bottom, [um [[$inst getBBox] yMin]])}]
    }
}
set core_mux [$block findInst core_clock_mux.mux]
set root_net [[$core_mux findITerm Y] getNet]
set mux_point [centre $core_mux]
set hub [list [expr {$sram_west - 6.0}] [expr {$notch_y * $height - 8.0}]]
set strip_y [expr {$sram_bottom / 2.0}]
set east_end [expr {$width - $core_margin - 12.0}]

# Tap points along the trunk: beside the pin, the hub, two in the west arm and
# three in the south strip from the hub's foot to the east end.
set tap_points [list \
    west [list [expr {[lindex $mux_point 0] + 8.0}] [lindex $mux_point 1]] \
    hub $hub \
    north_1 [list [expr {0.42 * $width}] [expr {0.70 * $height}]] \
    north_2 [list [expr {0.25 * $width}] [expr {0.85 * $height}]] \
    east_1 [list [lindex $hub 0] $strip_y] \
    east_2 [list [expr {[lindex $hub 0] + ($east_end - [lindex $hub 0]) / 2.0}] $strip_y] \
    east_3 [list $east_end $strip_y]]

# REGIONS
# Each gate and its enable register are found from the gate's pins: the
# enable register drives the gate's enable through one inverter, since the
# scan flop has only QN.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gate_info {}
foreach gate $gates {
    set loads [load_iterms [[$gate findITerm GCLK] getNet]]
    set x 0.0
    set y 0.0
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    set centroid [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
    set inverter [driver_inst [[$gate findITerm ENA] getNet]]
    set enable NULL
    if {$inverter ne "NULL"} {
        set enable [driver_inst [[$inverter findITerm A] getNet]]
    }
    if {$enable eq "NULL" || ![string match SDFH* [[$enable getMaster] getName]]} {
        error "[$gate getName]: enable is not driven by a register through an inverter"
    }
    dict set gate_info [$gate getName] [list $gate $inverter $enable $centroid]
    puts [format "%s: %d loads about (%.1f, %.1f), enable %s" [$gate getName] [llength $loads] {*}$centroid [$enable getName]]
}
if {[llength $gates] != $lane_pairs + 2} {
    error "found [llength $gates] clock gates, expected [expr {$lane_pairs + 2}]"
}

# TRUNK
# One large buffer beside the mux drives the whole trunk net, and every gate
# and free-tree buffer hangs on that net at its tap, so that each gate is two
# stages from the pin. A chain of trunk buffers cost about 35 ps a stage in
# the first tree. Clock cells are SLVT throughout, to keep insertion within
# its budget.
set root_loads [load_iterms $root_net]
foreach iterm $root_loads {
    $iterm disconnect
}
$core_mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
set trunk_buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clock_trunk_root]
place_at $trunk_buffer [list [expr {[lindex $mux_point 0] + 3.0}] [lindex $mux_point 1]]
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
[$trunk_buffer findITerm A] connect $root_net
[$trunk_buffer findITerm Y] connect $trunk_net
set taps [dict keys $tap_points]

proc nearest_tap {point} {
    set best ""
    set best_distance 1e9
    foreach tap $::taps {
        set d [distance $point [dict get $::tap_points $tap]]
        if {$d < $best_distance} {
            set best $tap
            set best_distance $d
        }
    }
    return $best
}

# GATES AT TAPS
# A gate sits at the trunk buffer nearest its loads, and its enable register
# and inverter beside it.
set fixed {}
dict for {name info} $gate_info {
    lassign $info gate inverter enable centroid
    set tap [nearest_tap $centroid]
    lassign [dict get $tap_points $tap] x y
    $gate swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
    place_at $gate [list [expr {$x + 2.0}] $y]
    place_at $inverter [list [expr {$x + 2.0}] [expr {$y + $row_height}]]
    place_at $enable [list [expr {$x + 3.0}] [expr {$y + $row_height}]]
    [$gate findITerm CLK] connect $trunk_net
    lappend fixed $gate $inverter $enable
    dict set gate_info $name [list $gate $inverter $enable $centroid $tap]
    puts "$name at tap $tap"
}

# FREE TREE
# Ungated registers, enable registers included, join the free net of the
# nearest tap, so that each is a leaf of a local tree.
set free_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set free_groups {}
foreach iterm $root_loads {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    dict lappend free_groups [nearest_tap [centre $inst]] $iterm
}
set free_nets {}
dict for {tap iterms} $free_groups {
    set inst [odb::dbInst_create $block $free_master clock_free_$tap]
    lassign [dict get $tap_points $tap] x y
    place_at $inst [list $x [expr {$y - $row_height}]]
    set net [odb::dbNet_create $block clock_free_$tap]
    $net setSigType CLOCK
    [$inst findITerm A] connect $trunk_net
    [$inst findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend free_nets $net
    lappend fixed $inst
    puts "free tree at $tap: [llength $iterms] registers"
}

# Trunk wires take double width and spacing on M6 and M7.
set widths {}
set spacings {}
foreach name {M6 M7} {
    set layer [[$db getTech] findLayer $name]
    lappend widths $name [expr {2 * [um [$layer getWidth]]}]
    lappend spacings $name [expr {2 * [um [$layer getSpacing]]}]
}
create_ndr -name trunk -width $widths -spacing $spacings
assign_ndr -ndr trunk -net [$trunk_net getName]
assign_ndr -ndr trunk -net [$root_net getName]

detailed_placement
lappend fixed $trunk_buffer
foreach inst $fixed {
    $inst setPlacementStatus FIRM
}

# SRAM CLOCKS
# SRAM clock pins leave the crossbar gate's net before the tree is built, so
# that the builder makes no separate macro tree for them. After the tree each
# gets a buffer of its own, fed from the net above the leaf buffer of the
# register nearest its pin. On that leaf net itself, the SRAM pin and its wire
# made the latest sinks of the first tree.
set xbar_net [[[lindex [dict get $gate_info gate_xbar.icg] 0] findITerm GCLK] getNet]
set sram_neighbour {}
foreach iterm [load_iterms $xbar_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $ram_master} {
        continue
    }
    set box [$iterm getBBox]
    set pin_point [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set best ""
    set best_distance 1e9
    foreach other [load_iterms $xbar_net] {
        set other_inst [$other getInst]
        if {[[$other_inst getMaster] getName] eq $ram_master} {
            continue
        }
        set d [distance $pin_point [centre $other_inst]]
        if {$d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    dict set sram_neighbour $iterm [list $best $pin_point [lindex [centre $inst] 0]]
}
foreach iterm [dict keys $sram_neighbour] {
    $iterm disconnect
}

# CLOCK TREES
# Clock wires are estimated on M5. The platform's figure is nearly three
# times its resistance.
set_wire_rc -clock -layer M5
# Gated nets get plain names, since the tree builder cannot find a name
# with escaped brackets.
set gated_nets {}
dict for {name info} $gate_info {
    set net [[[lindex $info 0] findITerm GCLK] getNet]
    $net rename clock_[string map {\\ {} [ {} ] {} .icg {} .gate {} . _} $name]
    lappend gated_nets $net
}
set fab_net [[[$block findInst fab_clock_mux.mux] findITerm Y] getNet]
set reg_net [[[$block findInst reg_clock_mux.mux] findITerm Y] getNet]
set tree_nets [concat $gated_nets $free_nets [list $fab_net $reg_net]]
# Clusters of 30 sinks take a level out of the large subtrees. On the same
# placement the spread fell from 79 to 65 ps and the tree from 3,620 to 820
# cells against the stock size.
clock_tree_synthesis \
    -clk_nets [lmap net $tree_nets {$net getName}] \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -apply_ndr none

set sram_master [$db findMaster BUFx4_ASAP7_75t_SL]
set sram_count 0
dict for {iterm info} $sram_neighbour {
    lassign $info neighbour pin_point macro_x
    set leaf_net [$neighbour getNet]
    set leaf_buffer [driver_inst $leaf_net]
    if {$leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        $iterm connect $leaf_net
        puts "[[$iterm getInst] getName]: on the leaf net [$leaf_net getName]"
        continue
    }
    set buffer [odb::dbInst_create $block $sram_master clock_sram_$sram_count]
    set net [odb::dbNet_create $block clock_sram_$sram_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set side [expr {[lindex $pin_point 0] < $macro_x ? -2.0 : 2.0}]
    place_at $buffer [list [expr {[lindex $pin_point 0] + $side}] [lindex $pin_point 1]]
    incr sram_count
}
puts "SRAM clock buffers: $sram_count"
detailed_placement

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_worst_slack -max

# REGION SINKS
set regions {}
foreach name [lsort [dict keys $gate_info]] {
    set gate [lindex [dict get $gate_info $name] 0]
    dict set regions $name [list [$gate findITerm CLK] [clock_sinks [[$gate findITerm GCLK] getNet]]]
}
foreach net $free_nets {
    set tap_inst [driver_inst $net]
    dict set regions [$tap_inst getName] [list [$tap_inst findITerm A] [clock_sinks $net]]
}

proc report_regions {title} {
    puts "\n$title"
    puts [format "%-24s %6s %8s %8s %8s %8s" region sinks min_ps mean_ps max_ps skew_ps]
    set all {}
    dict for {name region} $::regions {
        lassign [arrivals [lindex $region 1]] count low mean high
        puts [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" $name $count $low $mean $high [expr {$high - $low}]]
        lappend all {*}[lindex $region 1]
    }
    lassign [arrivals $all] count low mean high
    puts [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" clk_core $count $low $mean $high [expr {$high - $low}]]
    return $mean
}
report_regions "INSERTION AFTER TREE (slow corner, late)"

# TAP PADDING
# Each subtree that arrives early gets delay buffers at its root, until its
# mean arrival is within half a buffer of the latest subtree's.
set pad_master BUFx2_ASAP7_75t_L
set pad_count 0
for {set round 0} {$round < 3} {incr round} {
    set latest 0.0
    set means {}
    dict for {name region} $regions {
        set mean [lindex [arrivals [lindex $region 1]] 2]
        dict set means $name $mean
        set latest [expr {max($latest, $mean)}]
    }
    set added 0
    dict for {name region} $regions {
        set deficit [expr {$latest - [dict get $means $name]}]
        set count [expr {int($deficit / 20.0 + 0.25)}]
        if {$round > 0} {
            set count [expr {int($deficit / 20.0 + 0.5)}]
        }
        set root_pin [lindex $region 0]
        set point [centre [$root_pin getInst]]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $pad_master -load_pins [sta_pin $root_pin] \
                -location $point -buffer_name clock_pad_$pad_count -net_name clock_pad_$pad_count
            incr pad_count
            incr added
        }
    }
    puts "padding round $round: $added buffers"
    if {$added == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
    report_worst_slack -max
}
set core_mean [report_regions "INSERTION AFTER PADDING (slow corner, late)"]

# FABRIC CLOCK
# clk_fab is padded at its root until its mean arrival is about 20 ps after
# clk_core's at the slow corner. Its tree is all cells, while clk_core's path
# holds the long trunk wire, whose delay does not shrink at the fast corner;
# matched at the slow corner, clk_fab arrived 57 ps early at the fast one.
set fab_lead 20.0
set fab_sinks [clock_sinks $fab_net]
set fab_root [load_iterms $fab_net]
for {set round 0} {$round < 3} {incr round} {
    set fab_mean [lindex [arrivals $fab_sinks] 2]
    set count [expr {int(($core_mean + $fab_lead - $fab_mean) / 20.0 + 0.5)}]
    puts [format "clk_fab mean %.1f ps against clk_core %.1f ps, %d pad buffers" $fab_mean $core_mean [expr {max($count, 0)}]]
    if {$count <= 0} {
        break
    }
    set point [centre [[lindex $fab_root 0] getInst]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $pad_master -load_pins [lmap iterm [load_iterms $fab_net] {sta_pin $iterm}] \
            -location $point -buffer_name clock_pad_$pad_count -net_name clock_pad_$pad_count
        incr pad_count
    }
    detailed_placement
    estimate_parasitics -placement
    report_worst_slack -max
}
lassign [arrivals $fab_sinks] count low mean high
puts [format "clk_fab: %d sinks, %.1f to %.1f ps, mean %.1f ps" $count $low $high $mean]
set reg_sinks [clock_sinks $reg_net]
lassign [arrivals $reg_sinks] count low mean high
puts [format "clk_reg: %d sinks, %.1f to %.1f ps, mean %.1f ps" $count $low $high $mean]
puts "tap padding buffers: $pad_count"

# REPAIR
report_corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
report_regions "INSERTION AFTER REPAIR (slow corner, late)"
report_corners

# Enable slack is the setup check at each gate's enable pin.
puts [format "%-24s %12s" gate enable_slack_ps]
dict for {name info} $gate_info {
    set pin [sta_pin [[lindex $info 0] findITerm ENA]]
    puts [format "%-24s %12.1f" $name [get_property $pin slack_max]]
}
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

set buffers 0
foreach inst [$block getInsts] {
    if {[regexp {^(clock_|clkbuf|clkload)} [$inst getName]]} {
        incr buffers
    }
}
puts "clock cells added: $buffers"

global_connect
write_db $build/cts.odb
