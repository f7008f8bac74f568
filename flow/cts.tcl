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

# name, parent, location
# The first buffer stands just east of the mux, so that the mux drives a short
# wire only.
set trunk [list \
    west_1 root [list [expr {[lindex $mux_point 0] + 0.15 * ([lindex $hub 0] - [lindex $mux_point 0])}] \
                     [expr {[lindex $mux_point 1] + 0.15 * ([lindex $hub 1] - [lindex $mux_point 1])}]] \
    hub west_1 $hub \
    north_1 hub [list [expr {0.42 * $width}] [expr {0.70 * $height}]] \
    north_2 north_1 [list [expr {0.33 * $width}] [expr {0.88 * $height}]] \
    east_1 hub [list [lindex $hub 0] $strip_y] \
    east_2 east_1 [list [expr {[lindex $hub 0] + ($east_end - [lindex $hub 0]) / 3.0}] $strip_y] \
    east_3 east_2 [list [expr {[lindex $hub 0] + 2.0 * ($east_end - [lindex $hub 0]) / 3.0}] $strip_y] \
    east_4 east_3 [list $east_end $strip_y]]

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
# Every load leaves the mux output, which then drives the first trunk buffer
# only. Trunk buffers are large LVT cells at fixed points.
set root_loads [load_iterms $root_net]
foreach iterm $root_loads {
    $iterm disconnect
}
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set trunk_net [dict create root $root_net]
set trunk_point [dict create root $mux_point]
foreach {name parent point} $trunk {
    set inst [odb::dbInst_create $block $trunk_master clock_trunk_$name]
    place_at $inst $point
    set net [odb::dbNet_create $block clock_trunk_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect [dict get $trunk_net $parent]
    [$inst findITerm Y] connect $net
    dict set trunk_net $name $net
    dict set trunk_point $name $point
}
set taps [lrange [dict keys $trunk_point] 1 end]

proc nearest_tap {point} {
    set best ""
    set best_distance 1e9
    foreach tap $::taps {
        set d [distance $point [dict get $::trunk_point $tap]]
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
    lassign [dict get $trunk_point $tap] x y
    place_at $gate [list [expr {$x + 2.0}] $y]
    place_at $inverter [list [expr {$x + 2.0}] [expr {$y + $row_height}]]
    place_at $enable [list [expr {$x + 3.0}] [expr {$y + $row_height}]]
    [$gate findITerm CLK] connect [dict get $trunk_net $tap]
    lappend fixed $gate $inverter $enable
    dict set gate_info $name [list $gate $inverter $enable $centroid $tap]
    puts "$name at tap $tap"
}

# FREE TREE
# Ungated registers, enable registers included, join the free net of the
# nearest tap, so that each is a leaf of a local tree.
set free_master [$db findMaster BUFx12f_ASAP7_75t_L]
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
    lassign [dict get $trunk_point $tap] x y
    place_at $inst [list $x [expr {$y - $row_height}]]
    set net [odb::dbNet_create $block clock_free_$tap]
    $net setSigType CLOCK
    [$inst findITerm A] connect [dict get $trunk_net $tap]
    [$inst findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend free_nets $net
    lappend fixed $inst
    puts "free tree at $tap: [llength $iterms] registers"
}

# A trunk buffer left without loads is removed, from the ends inwards.
foreach name [lreverse [dict keys $trunk_net]] {
    set net [dict get $trunk_net $name]
    if {$name ne "root" && [llength [load_iterms $net]] == 0} {
        odb::dbInst_destroy [$block findInst clock_trunk_$name]
        odb::dbNet_destroy $net
        dict unset trunk_net $name
        puts "trunk buffer $name has no loads and is removed"
    }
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
foreach net [dict values $trunk_net] {
    assign_ndr -ndr trunk -net [$net getName]
}

detailed_placement
foreach name [dict keys $trunk_net] {
    if {$name ne "root"} {
        lappend fixed [$block findInst clock_trunk_$name]
    }
}
foreach inst $fixed {
    $inst setPlacementStatus FIRM
}

# SRAM CLOCKS
# SRAM clock pins leave the crossbar gate's net before the tree is built, so
# that the builder makes no separate macro tree for them, and each later
# joins the leaf net of the register nearest to it.
set xbar_net [[[lindex [dict get $gate_info gate_xbar.icg] 0] findITerm GCLK] getNet]
set sram_neighbour {}
foreach iterm [load_iterms $xbar_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $ram_master} {
        continue
    }
    set pin_point [centre $inst]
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
    dict set sram_neighbour $iterm $best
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
clock_tree_synthesis \
    -clk_nets [lmap net $tree_nets {$net getName}] \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -apply_ndr none

dict for {iterm neighbour} $sram_neighbour {
    $iterm connect [$neighbour getNet]
}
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
# clk_fab is padded at its root until its mean arrival is within 20 ps of
# clk_core's, the better half of the 40 ps allowed at the crossing registers.
set fab_sinks [clock_sinks $fab_net]
set fab_root [load_iterms $fab_net]
for {set round 0} {$round < 3} {incr round} {
    set fab_mean [lindex [arrivals $fab_sinks] 2]
    set count [expr {int(($core_mean - $fab_mean) / 20.0 + 0.5)}]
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
