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

# Clock pins reached from a net through buffers and inverters, and through
# the SRAMs' own gates to the SRAM clock pins, so that padding and the
# insertion reports see the gate's delay.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [load_iterms $net] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
            || ([string match *memory_gate* [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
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

# K-MEANS
# Points are {x y}. Centres start at evenly spaced points of the list sorted
# by x + y, so that a run repeats exactly.
proc cluster_points {points count} {
    set order [lsort -real -indices [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        set pick [lindex $order [expr {int(($index + 0.5) * [llength $points] / $count)}]]
        lappend centres [lindex $points $pick]
    }
    for {set round 0} {$round < 30} {incr round} {
        array unset members
        set position 0
        foreach point $points {
            set best 0
            set best_distance 1e18
            for {set index 0} {$index < $count} {incr index} {
                set centre [lindex $centres $index]
                set d [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
                if {$d < $best_distance} {
                    set best $index
                    set best_distance $d
                }
            }
            lappend members($best) $position
            incr position
        }
        set moved 0.0
        for {set index 0} {$index < $count} {incr index} {
            if {![info exists members($index)]} {
                continue
            }
            set x 0.0
            set y 0.0
            foreach member $members($index) {
                set x [expr {$x + [lindex $points $member 0]}]
                set y [expr {$y + [lindex $points $member 1]}]
            }
            set size [llength $members($index)]
            set centre [list [expr {$x / $size}] [expr {$y / $size}]]
            set moved [expr {max($moved, [distance $centre [lindex $centres $index]])}]
            lset centres $index $centre
        }
        if {$moved < 0.5} {
            break
        }
    }
    set result {}
    for {set index 0} {$index < $count} {incr index} {
        if {[info exists members($index)]} {
            lappend result [list [lindex $centres $index] $members($index)]
        }
    }
    return $result
}

# Spare flops are sinks, but the tree's cuts are made on the design's own
# registers, and each spare flop then joins the part whose centre is nearest.
# With them in the cut, the 62 spare flops of gate_fetch and gate_xbar moved
# both cuts to other local optima (trial database of signoff-12: 3,072
# registers under gate_fetch.icg_readout against 1,735, setup before repair
# -69.0 ps against -25.8 ps at SS).
proc spare_sink {iterm} {
    return [string match $::spare_prefix* [[$iterm getInst] getName]]
}

proc nearest_centre {point centres} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach centre $centres {
        set d [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
        if {$d < $best_distance} {
            set best $index
            set best_distance $d
        }
        incr index
    }
    return $best
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A cluster whose farthest member lies beyond the reach is cut in two, and
# each half again, until every cluster is within it.
proc reach_of {cluster points} {
    lassign $cluster centre members
    set reach 0.0
    foreach member $members {
        set point [lindex $points $member]
        set reach [expr {max($reach, abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]))}]
    }
    return $reach
}

proc split_wide {clusters points limit} {
    set result {}
    foreach cluster $clusters {
        lassign $cluster centre members
        if {[llength $members] < 2 || [reach_of $cluster $points] <= $limit} {
            lappend result $cluster
            continue
        }
        set subset [lmap member $members {lindex $points $member}]
        set halves {}
        foreach half [cluster_points $subset 2] {
            lassign $half half_centre half_members
            lappend halves [list $half_centre [lmap member $half_members {lindex $members $member}]]
        }
        lappend result {*}[split_wide $halves $points $limit]
    }
    return $result
}

# Nearest free site row position inside the core, left of the notch when above it.
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
proc legal_point {point} {
    lassign $point x y
    set x [expr {min(max($x, 3.0), $::width - 6.0)}]
    set y [expr {min(max($y, 2.0), $::height - 3.0)}]
    if {$x > $::notch_x * $::width - 6.0 && $y > $::notch_y * $::height - 2.0} {
        set y [expr {$::notch_y * $::height - 2.0}]
    }
    return [list $x $y]
}

# REGIONS
# Each gate and its enable register are found from the gate's pins. One cell
# drives the gate's enable from the register's QN (the scan flop has no Q)
# and from the synchronized reset, which opens the gate from the first edge
# of a reset. Buffers and inverters on its inputs are walked through.
set gates {}
set memory_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match *memory_gate* [$inst getName]]} {
        lappend memory_gates $inst
    } else {
        lappend gates $inst
    }
}
if {[llength $gates] != $lane_pairs + 2} {
    error "found [llength $gates] regional clock gates, expected [expr {$lane_pairs + 2}]"
}
set core_mux [$block findInst core_clock_mux.mux]
set root_net [[$core_mux findITerm Y] getNet]
set mux_point [centre $core_mux]
set root_loads [load_iterms $root_net]

proc source_register {net} {
    set driver [driver_inst $net]
    while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        set driver [driver_inst [[$driver findITerm A] getNet]]
    }
    return $driver
}

set gate_info {}
foreach gate $gates {
    set enable_cell [driver_inst [[$gate findITerm ENA] getNet]]
    set registers {}
    if {$enable_cell ne "NULL"} {
        foreach iterm [$enable_cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set register [source_register [$iterm getNet]]
            if {$register ne "NULL" && [string match SDFH* [[$register getMaster] getName]]
                && ![string match *reset_sync* [$register getName]]} {
                lappend registers $register
            }
        }
    }
    if {[llength $registers] != 1} {
        error "[$gate getName]: enable is not driven by one cell from one enable register"
    }
    dict set gate_info [$gate getName] [list $gate $enable_cell [lindex $registers 0]]
}

# SRAM CLOCKS
# Each SRAM's clock pin is driven by its bank's own clock gate, which sits on
# the crossbar gate's net. These gates leave that net before the tree is
# built, so that the builder makes no separate tree for them. They are hung
# on branches of their own after the tree.
set xbar_net [[[lindex [dict get $gate_info gate_xbar.icg] 0] findITerm GCLK] getNet]
set sram_pins {}
foreach gate $memory_gates {
    set gate_input [$gate findITerm CLK]
    if {[$gate_input getNet] ne $xbar_net} {
        error "[$gate getName] is not clocked from gate_xbar"
    }
    set loads [load_iterms [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getMaster] ne [$db findMaster $ram_master]} {
        error "[$gate getName] does not drive one SRAM clock pin alone"
    }
    set iterm [lindex $loads 0]
    set box [$iterm getBBox]
    set pin_point [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    dict set sram_pins $gate_input [list $pin_point [lindex [centre [$iterm getInst]] 0]]
}
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ram_master} {
        incr srams
    }
}
if {[dict size $sram_pins] != $srams} {
    error "found [dict size $sram_pins] SRAM clock gates for $srams SRAMs"
}
foreach iterm [dict keys $sram_pins] {
    $iterm disconnect
}

# Region sinks: each gate's gated clock pins, and the free registers on the
# root net, enable registers included.
set region_sinks {}
dict for {name info} $gate_info {
    dict set region_sinks $name [load_iterms [[[lindex $info 0] findITerm GCLK] getNet]]
}
set free_sinks {}
foreach iterm $root_loads {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend free_sinks $iterm
    }
}
dict set region_sinks free $free_sinks
foreach iterm $root_loads {
    $iterm disconnect
}

# CROSSING PARTNERS
# Pairs of a register of another clock and a clk_core register joined by a
# data path in either direction, scan pins aside, as the clock report pairs
# them.
set core_registers {}
dict for {name sinks} $region_sinks {
    foreach iterm $sinks {
        dict set core_registers [get_full_name [get_cells -of_objects [sta_pin $iterm]]] $iterm
    }
}

proc crossing_pairs {sinks} {
    set pairs {}
    foreach sink $sinks {
        set cell [get_cells -of_objects [sta_pin $sink]]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set inputs {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![get_property $pin is_clock] && [get_property $pin lib_pin_name] ni {SI SE}} {
                lappend inputs $pin
            }
        }
        set ends [get_fanout -from $outputs -endpoints_only -flat]
        if {[llength $inputs] > 0} {
            lappend ends {*}[get_fanin -to $inputs -startpoints_only -flat]
        }
        set names {}
        foreach pin $ends {
            if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] in {SI SE}} {
                continue
            }
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $::core_registers $name] && ![dict exists $names $name]} {
                dict set names $name 1
                lappend pairs [list $sink [dict get $::core_registers $name]]
            }
        }
    }
    return $pairs
}

proc crossing_partners {sinks} {
    set partners {}
    foreach pair [crossing_pairs $sinks] {
        dict set partners [lindex $pair 1] 1
    }
    return [dict keys $partners]
}
set fab_partners {}
foreach iterm [crossing_partners [load_iterms [[[$block findInst fab_clock_mux.mux] findITerm Y] getNet]]] {
    dict set fab_partners $iterm 1
}

# GATE COPIES
# gate_fetch serves the fetch strip on the west edge and the read-out band on
# the south edge, and gate_xbar the crossbar at the inner corner and the bank
# controls along the south arm. With one gate each, the region spanned the die
# and its distribution wires set the latest arrivals. Each region is cut in two
# by location. The half nearer the mux keeps the gate, and the other half gets
# a copy of it on the same enable and test enable nets, so that every gate
# stands at the centre of its own registers. The enable register stays beside
# the original gate. Registers that exchange data with clk_fab stay on the
# original gate too, since clk_fab is matched to them and a cut through them
# would spread them over both gates' arrivals.
proc nearer {point a b} {
    return [expr {[distance $point [lindex $a 0]] < [distance $point [lindex $b 0]] ? -1 : 1}]
}
set split_gates {gate_fetch.icg gate_fetch.icg_readout gate_xbar.icg gate_xbar.icg_banks}
set clones {}
foreach {name clone_name} $split_gates {
    lassign [dict get $gate_info $name] gate enable_cell enable
    set all_sinks [dict get $region_sinks $name]
    set sinks [lmap iterm $all_sinks {if {[spare_sink $iterm]} continue; set iterm}]
    set spares [lmap iterm $all_sinks {if {![spare_sink $iterm]} continue; set iterm}]
    set points [lmap iterm $sinks {centre [$iterm getInst]}]
    set halves [cluster_points $points 2]
    if {[llength $halves] != 2} {
        error "$name: its registers do not form two groups"
    }
    set halves [lsort -real -command [list nearer $mux_point] $halves]
    set clone [odb::dbInst_create $block [$gate getMaster] $clone_name]
    foreach pin {ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$clone findITerm $pin] connect $net
        }
    }
    set clone_net [odb::dbNet_create $block ${clone_name}_out]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    lassign [lindex $halves 0] near_centre near_members
    lassign [lindex $halves 1] far_centre far_members
    set kept [lmap member $far_members {
        if {![dict exists $fab_partners [lindex $sinks $member]]} continue
        set member
    }]
    set far_members [lmap member $far_members {
        if {[dict exists $fab_partners [lindex $sinks $member]]} continue
        set member
    }]
    lappend near_members {*}$kept
    if {[llength $kept] > 0} {
        puts "$name: [llength $kept] clk_fab partners kept on the gate"
    }
    set near_sinks [lmap member $near_members {lindex $sinks $member}]
    set far_sinks [lmap member $far_members {lindex $sinks $member}]
    foreach iterm $spares {
        if {[nearest_centre [centre [$iterm getInst]] [list $near_centre $far_centre]] == 0} {
            lappend near_sinks $iterm
        } else {
            lappend far_sinks $iterm
        }
    }
    dict set region_sinks $name $near_sinks
    dict set region_sinks $clone_name $far_sinks
    dict set gate_info $clone_name [list $clone $enable_cell $enable]
    dict set clones $clone_name $name
    puts [format "%s: %d sinks around (%.1f, %.1f); %s: %d sinks around (%.1f, %.1f); %d spare flops" \
        $name [llength $near_sinks] {*}$near_centre $clone_name [llength $far_sinks] {*}$far_centre [llength $spares]]
}

# BRANCHES
# A region's root (gate or free-tree buffer) drives one large buffer beside
# it, which drives the region's distribution wires. Every region is cut by
# location into branches of about 225 sinks, no sink more than 40 um from its
# branch's centre. Each branch gets a buffer at its centre that roots a
# subtree of its own. Up to six branches share a distribution buffer at their
# centre. Every region then has the same stages down to subtrees of the same
# size, and the long wires lie above the leaves, on the clock layers. The tree
# tool gave branches of more than about 400 sinks a second subtree level.
set branch_sinks 225
set branch_reach 40.0
set branches_per_distribution 6
set branch_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set distribution_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set branch_nets {}
set distribution_nets {}
set region_roots {}
$core_mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
dict for {name sinks} $region_sinks {
    set label [string map {\\ {} [ {} ] {} .icg {} .gate {} . _} $name]
    if {$name eq "free"} {
        set root [odb::dbInst_create $block $branch_master clock_free_root]
        set root_in [$root findITerm A]
        set region_net [odb::dbNet_create $block clock_free]
        $region_net setSigType CLOCK
        [$root findITerm Y] connect $region_net
    } else {
        set root [lindex [dict get $gate_info $name] 0]
        $root swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
        set root_in [$root findITerm CLK]
        set region_net [[$root findITerm GCLK] getNet]
        $region_net rename clock_$label
    }
    $region_net setSigType CLOCK
    set drive [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clock_drive_$label]
    [$drive findITerm A] connect $region_net
    set region_net [odb::dbNet_create $block clock_region_$label]
    $region_net setSigType CLOCK
    [$drive findITerm Y] connect $region_net
    lappend distribution_nets $region_net

    set spares [lmap iterm $sinks {if {![spare_sink $iterm]} continue; set iterm}]
    set sinks [concat [lmap iterm $sinks {if {[spare_sink $iterm]} continue; set iterm}] $spares]
    set design_count [expr {[llength $sinks] - [llength $spares]}]
    set points [lmap iterm [lrange $sinks 0 $design_count-1] {centre [$iterm getInst]}]
    set count [expr {max(1, int(round($design_count / double($branch_sinks))))}]
    set branch_clusters [split_wide [cluster_points $points $count] $points $branch_reach]
    set centres [lmap cluster $branch_clusters {lindex $cluster 0}]
    for {set index $design_count} {$index < [llength $sinks]} {incr index} {
        set point [centre [[lindex $sinks $index] getInst]]
        lappend points $point
        set nearest [nearest_centre $point $centres]
        lassign [lindex $branch_clusters $nearest] branch_centre members
        lset branch_clusters $nearest [list $branch_centre [concat $members $index]]
    }
    set branch_points [lmap cluster $branch_clusters {legal_point [lindex $cluster 0]}]
    set count [expr {int(ceil([llength $branch_points] / double($branches_per_distribution)))}]
    set distribution_points {}
    set distribution 0
    foreach group [cluster_points $branch_points $count] {
        lassign $group point members
        set point [legal_point $point]
        set buffer [odb::dbInst_create $block $distribution_master clock_distribution_${label}_$distribution]
        set net [odb::dbNet_create $block clock_spread_${label}_$distribution]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $region_net
        [$buffer findITerm Y] connect $net
        place_at $buffer $point
        lappend distribution_nets $net
        lappend distribution_points $point
        foreach member $members {
            lassign [lindex $branch_clusters $member] branch_point sink_members
            set branch_point [lindex $branch_points $member]
            set branch_buffer [odb::dbInst_create $block $branch_master clock_branch_${label}_$member]
            set branch_net [odb::dbNet_create $block clock_leaf_${label}_$member]
            $branch_net setSigType CLOCK
            [$branch_buffer findITerm A] connect $net
            [$branch_buffer findITerm Y] connect $branch_net
            foreach sink $sink_members {
                [lindex $sinks $sink] connect $branch_net
            }
            place_at $branch_buffer $branch_point
            lappend branch_nets $branch_net
        }
        incr distribution
    }
    dict set region_roots $name [list $root $root_in [mean_point $distribution_points] $label $region_net $drive]
    set reach [tcl::mathfunc::max {*}[lmap cluster $branch_clusters {reach_of $cluster $points}]]
    puts [format "%-24s %5d sinks, %2d branches (reach %.1f um), %d distribution buffers" $name [llength $sinks] [llength $branch_points] $reach $distribution]
}

# TRUNK
# The root buffer beside the mux drives three trunk branch buffers over M6
# and M7, and each trunk branch drives three region roots (gates and the
# free-tree root). A region root stands at the centre of its distribution
# buffers, with its enable register and enable cell beside it, since a gate
# drives long wires more slowly than a trunk buffer. Every branch subtree is
# thus the same number of stages from the mux.
set trunk_root [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clock_trunk_root]
place_at $trunk_root [list [expr {[lindex $mux_point 0] + 3.0}] [lindex $mux_point 1]]
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
[$trunk_root findITerm A] connect $root_net
[$trunk_root findITerm Y] connect $trunk_net
set region_names [dict keys $region_roots]
set region_points [lmap name $region_names {lindex [dict get $region_roots $name] 2}]
set trunk_branches 3
proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Farthest distribution buffer of each region from its root
set reaches {}
foreach name $region_names {
    lassign [dict get $region_roots $name] root root_in anchor label region_net drive
    set reach 0.0
    foreach iterm [load_iterms $region_net] {
        set reach [expr {max($reach, [manhattan $anchor [centre [$iterm getInst]]])}]
    }
    lappend reaches $reach
}

# A trunk branch stands where every path from the mux through it to one of its
# roots is as short as the direct one: east as far as its westmost root, and
# between the mux's height and each root's.
proc tap_point {points} {
    lassign $::mux_point mux_x mux_y
    set x [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
    set x [expr {max($x, $mux_x)}]
    set low -1e9
    set high 1e9
    foreach point $points {
        set y [lindex $point 1]
        set low [expr {max($low, min($y, $mux_y))}]
        set high [expr {min($high, max($y, $mux_y))}]
    }
    set y [lindex [mean_point $points] 1]
    return [list $x [expr {min(max($y, $low), $high)}]]
}

# Every grouping of the roots three to a trunk branch is tried. The one with
# the shortest longest path, from the mux through the trunk branch and the
# root to the region's farthest distribution buffer, is kept, and of equals
# the one with the least trunk wire. Grouping by nearness had sent
# gate_fetch's clock 125 um east and back.
set count [llength $region_names]
set best_cost 1e18
set best_wire 1e18
set best_clusters {}
set total [expr {int(pow($trunk_branches, $count))}]
for {set code 0} {$code < $total} {incr code} {
    set rest $code
    set groups {}
    for {set member 0} {$member < $count} {incr member} {
        dict lappend groups [expr {$rest % $trunk_branches}] $member
        set rest [expr {$rest / $trunk_branches}]
    }
    set sizes [lmap group [dict keys $groups] {llength [dict get $groups $group]}]
    if {[dict size $groups] < $trunk_branches || [tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
        continue
    }
    set cost 0.0
    set wire 0.0
    set clusters {}
    dict for {group members} $groups {
        set point [tap_point [lmap member $members {lindex $region_points $member}]]
        set wire [expr {$wire + [manhattan $mux_point $point]}]
        foreach member $members {
            set length [manhattan $point [lindex $region_points $member]]
            set path [expr {[manhattan $mux_point $point] + $length + [lindex $reaches $member]}]
            set cost [expr {max($cost, $path)}]
            set wire [expr {$wire + $length}]
        }
        lappend clusters [list $point $members]
    }
    set cost [expr {round($cost)}]
    if {$cost < $best_cost || ($cost == $best_cost && $wire < $best_wire - 1e-6)} {
        set best_cost $cost
        set best_wire $wire
        set best_clusters $clusters
    }
}
puts [format "longest trunk and distribution path %.1f um, trunk wire %.1f um" $best_cost $best_wire]
set index 0
foreach cluster $best_clusters {
    lassign $cluster point members
    set point [legal_point $point]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clock_trunk_$index]
    set net [odb::dbNet_create $block clock_tap_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $net
    place_at $buffer $point
    foreach member $members {
        set name [lindex $region_names $member]
        lassign [dict get $region_roots $name] root root_in anchor label region_net drive
        set anchor [legal_point $anchor]
        $root_in connect $net
        place_at $root $anchor
        place_at $drive [list [expr {[lindex $anchor 0] + 2.0}] [lindex $anchor 1]]
        if {$name ne "free" && ![dict exists $clones $name]} {
            lassign [dict get $gate_info $name] gate enable_cell enable
            place_at $enable_cell [list [lindex $anchor 0] [expr {[lindex $anchor 1] + $row_height}]]
            place_at $enable [list [expr {[lindex $anchor 0] + 1.0}] [expr {[lindex $anchor 1] + 2 * $row_height}]]
        }
    }
    puts [format "trunk branch %d at (%.1f, %.1f): %s" $index {*}$point [join [lmap member $members {lindex $region_names $member}] {, }]]
    incr index
}

detailed_placement

# The legalizer can move a gate away from its drive buffer (12 um once, which
# cost 8 ps on a two-pin net routed up through the via stacks). Such a drive
# is placed again beside its root, and the root is held.
dict for {name info} $region_roots {
    lassign $info root root_in anchor label region_net drive
    set box [$root getBBox]
    if {[distance [centre $root] [centre $drive]] > 3.0} {
        place_at $drive [list [expr {[um [$box xMax]] + 0.2}] [um [$box yMin]]]
        $root setPlacementStatus FIRM
    }
}
detailed_placement
dict for {name info} $region_roots {
    lassign $info root root_in anchor label region_net drive
    puts [format "%s: gate to drive %.1f um" $name [distance [centre $root] [centre $drive]]]
}
set fixed [list $trunk_root]
foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|drive|distribution|branch|free_root)} [$inst getName]]} {
        lappend fixed $inst
    }
}
# The enable cell stays free to move: it drives the enable wire to a
# gate's copy as well, and the repair after global routing resizes it.
dict for {name info} $gate_info {
    lassign $info gate enable_cell enable
    lappend fixed $gate $enable
}
foreach inst $fixed {
    $inst setPlacementStatus FIRM
}

# ENABLE BRANCHES
# Enable registers were sorted into free branches where they stood before
# they moved beside their gates, and no free branch is near most gates. Each
# enable register gets a branch buffer of its own beside it, fed from the
# nearest free distribution buffer, and branch padding brings it level with
# the other branches.
set free_distribution {}
foreach inst [$block getInsts] {
    if {[string match clock_distribution_free_* [$inst getName]]} {
        lappend free_distribution $inst
    }
}
dict for {name info} $gate_info {
    if {[dict exists $clones $name]} {
        continue
    }
    set enable [lindex $info 2]
    set nearest NULL
    set nearest_distance 1e9
    foreach inst $free_distribution {
        set d [distance [centre $enable] [centre $inst]]
        if {$d < $nearest_distance} {
            set nearest $inst
            set nearest_distance $d
        }
    }
    set label [string map {\\ {} [ {} ] {} .icg {} .gate {} . _} $name]
    set buffer [odb::dbInst_create $block $branch_master clock_branch_enable_$label]
    set net [odb::dbNet_create $block clock_leaf_enable_$label]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    [$enable findITerm CLK] connect $net
    lassign [centre $enable] x y
    place_at $buffer [legal_point [list [expr {$x + 2.0}] $y]]
    puts [format "%s: enable register on its own branch, fed from %s %.1f um away" $name [$nearest getName] $nearest_distance]
}

# A free branch that held enable registers alone is left without loads.
foreach inst [$block getInsts] {
    if {![string match clock_branch_free_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[llength [load_iterms $net]] == 0} {
        puts "[$inst getName]: no loads left, removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
detailed_placement

# CLOCK INPUTS
# The three muxes stand together beside the clk_core pin, with the scan_clk
# pin between the clk_core and clk_fab pins. One scan_clk input buffer beside
# them drives all three, so that in shift mode every tree starts from the same
# short net, as clk_core's does in functional mode. The clk_reg pin at the
# north end reaches its mux over 100 um of wire, which only delays an
# asynchronous clock.
set core_point [centre $core_mux]
set row 1
foreach name {fab_clock_mux.mux reg_clock_mux.mux} {
    set mux [$block findInst $name]
    $mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
    place_at $mux [legal_point [list [lindex $core_point 0] [expr {[lindex $core_point 1] - $row * $row_height}]]]
    incr row
}
set scan_port_net [[$block findBTerm scan_clk] getNet]
set scan_buffer NULL
foreach name {core_clock_mux.mux fab_clock_mux.mux reg_clock_mux.mux} {
    set iterm [[$block findInst $name] findITerm B1]
    set net [$iterm getNet]
    set buffer [driver_inst $net]
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]
        || [[[$buffer findITerm A] getNet] getName] ne [$scan_port_net getName]} {
        error "$name/B1 is not fed from scan_clk through one input buffer"
    }
    if {$scan_buffer eq "NULL"} {
        set scan_buffer $buffer
        set scan_net $net
        continue
    }
    if {$buffer eq $scan_buffer} {
        continue
    }
    $iterm connect $scan_net
    if {[llength [load_iterms $net]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}
if {[llength [load_iterms $scan_net]] != 3} {
    error "the scan_clk input buffer drives [llength [load_iterms $scan_net]] pins, not the three muxes"
}
$scan_buffer swapMaster [$db findMaster BUFx12f_ASAP7_75t_SL]
place_at $scan_buffer [legal_point [list [expr {[lindex $core_point 0] - 2.0}] [expr {[lindex $core_point 1] - $row_height}]]]
foreach port {clk_core clk_fab clk_reg} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            $inst swapMaster [$db findMaster BUFx12f_ASAP7_75t_SL]
        }
    }
}

# MATCHED ROOTS FOR CLK_FAB AND CLK_REG
# The clk_core registers that exchange data with clk_fab sit in gate_fetch,
# eight stages and 300 um of clock wire from the mux, while the clk_fab tree
# alone is four stages deep. Padded with delay cells alone, clk_fab matched
# at SS and came out 58 ps early at FF, because cells speed up more than wires
# there. Each of the two trees therefore starts with a copy of the clk_core
# stages above the distribution buffer that serves most of its partners: same
# cells, placed beside the originals, so that its wires follow theirs. The
# gate is copied as a BUFx12f, as in the ungated region. Padding then only
# trims the rest.
# Clock cells from a sink up to the clk_core mux, nearest first
proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while 1 {
        set driver [driver_inst $net]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        if {[$driver getName] eq "core_clock_mux.mux"} {
            return $path
        }
        lappend path $driver
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
}

set twin_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set partner_sets {}
set tree_roots {}
foreach {label mux_name} {clk_fab fab_clock_mux.mux clk_reg reg_clock_mux.mux} {
    set net [[[$block findInst $mux_name] findITerm Y] getNet]
    set sinks [load_iterms $net]
    set partners [crossing_partners $sinks]
    if {[llength $partners] == 0} {
        error "no clk_core register exchanges data with $label"
    }
    dict set partner_sets $label $partners
    set votes {}
    set paths {}
    foreach partner $partners {
        set path [clock_path $partner]
        set distribution [[lindex $path 1] getName]
        dict incr votes $distribution
        dict set paths $distribution $path
    }
    set distribution [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set path [dict get $paths $distribution]
    foreach sink $sinks {
        $sink disconnect
    }
    set index 0
    foreach original [lreverse [lrange $path 1 end]] {
        set master [$original getMaster]
        if {[string match ICG* [$master getName]]} {
            set master $twin_master
        }
        set twin [odb::dbInst_create $block $master clock_twin_${label}_$index]
        set twin_net [odb::dbNet_create $block clock_twin_net_${label}_$index]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect $net
        [$twin findITerm Y] connect $twin_net
        lassign [centre $original] x y
        place_at $twin [legal_point [list $x [expr {$y + $row_height}]]]
        set net $twin_net
        incr index
    }
    foreach sink $sinks {
        $sink connect $net
    }
    dict set tree_roots $label $net
    puts "$label: [llength $partners] clk_core partners, most under $distribution; $index stages copied"
}
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_twin_* [$inst getName]] || [string match *_clock_mux.mux [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# CLOCK TREES
# Every clock net above the leaves is routed on M6 and M7 at single width.
# They are estimated with the figures extracted on those nets in signoff-2,
# 15.0 to 15.7 ohm and 0.118 to 0.125 fF per micron with their vias, where the
# platform's M6 figures give 11.9 ohm and 0.176 fF. Padding and the fabric
# and register roots are set on this estimate, so it must match the routed
# wires.
set_wire_rc -clock -resistance 0.0155 -capacitance 0.122
set fab_net [dict get $tree_roots clk_fab]
set reg_net [dict get $tree_roots clk_reg]
set tree_nets [concat $branch_nets [list $fab_net $reg_net]]
# Leaf clusters are bounded in diameter as well as in count, so that no leaf
# buffer drives a long wire along an SRAM pin channel.
clock_tree_synthesis \
    -clk_nets [lmap net $tree_nets {$net getName}] \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 20 \
    -apply_ndr none

# LEAF BUFFERS
# The builder keeps its buffers out of the SRAMs' halos, so a leaf buffer
# whose registers stand in a pin channel between two SRAMs lands at the
# channel's mouth, up to 41 um from them. Its leaf net then runs the length
# of the channel on the signal layers, and the far pins broke the clock slew
# limit at the typical corner (66.8 ps against 60 in signoff-3). Such a
# buffer moves to the centre of its registers, which leaves the long wire on
# the clock layers above it. The channels have room, since the floorplan
# check holds them to 70% after placement.
set leaf_reach 10.0
set leaf_moves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [load_iterms $net]
    set leaf_buffer [driver_inst $net]
    if {[llength $loads] == 0 || $leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        continue
    }
    set registers 1
    foreach iterm $loads {
        if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            set registers 0
            break
        }
    }
    if {!$registers} {
        continue
    }
    set point [mean_point [lmap iterm $loads {centre [$iterm getInst]}]]
    set offset [expr {abs([lindex $point 0] - [lindex [centre $leaf_buffer] 0]) + abs([lindex $point 1] - [lindex [centre $leaf_buffer] 1])}]
    if {$offset <= $leaf_reach} {
        continue
    }
    place_at $leaf_buffer [legal_point $point]
    puts [format "%s: moved %.1f um to its %d registers" [$leaf_buffer getName] $offset [llength $loads]]
    incr leaf_moves
}
puts "leaf buffers moved: $leaf_moves"

# FAR SINKS
# The builder can cluster a few registers with others far away, such as the
# core reset registers at the west edge, which sat 64 um from their leaf
# buffer in a trial for release 1.2. Their pins then see a long leaf wire on
# the signal layers and arrive late, and the core reset register is the
# clk_core end of the closest clk_fab pair. Registers more than 25 um from
# their leaf buffer, if they stand within 20 um of their own centre, move to
# a buffer of their own beside them, of the leaf buffer's cell, on the leaf
# buffer's input net.
set far_reach 25.0
set far_spread 20.0
set far_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf_buffer [driver_inst $net]
    if {$leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        continue
    }
    set far {}
    set near 0
    foreach iterm [load_iterms $net] {
        set inst [$iterm getInst]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            incr near
            continue
        }
        lassign [centre $inst] x y
        lassign [centre $leaf_buffer] leaf_x leaf_y
        if {abs($x - $leaf_x) + abs($y - $leaf_y) > $far_reach} {
            lappend far $iterm
        } else {
            incr near
        }
    }
    if {[llength $far] == 0 || $near == 0} {
        continue
    }
    set point [mean_point [lmap iterm $far {centre [$iterm getInst]}]]
    set spread 0.0
    foreach iterm $far {
        set spread [expr {max($spread, [distance $point [centre [$iterm getInst]]])}]
    }
    if {$spread > $far_spread} {
        puts [format "%s: %d registers beyond %.0f um, spread over %.1f um, left" [$net getName] [llength $far] $far_reach $spread]
        continue
    }
    set master [$leaf_buffer getMaster]
    set buffer [odb::dbInst_create $block $master clock_far_buffer_$far_buffers]
    set far_net [odb::dbNet_create $block clock_far_net_$far_buffers]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $far_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $far_net
    }
    place_at $buffer [legal_point $point]
    puts [format "%s: %d registers moved behind %s at (%.1f, %.1f)" [$net getName] [llength $far] [$buffer getName] {*}$point]
    incr far_buffers
}
puts "far sink buffers: $far_buffers"

# SINKS ON UPPER LEVELS
# The builder hangs a lone register far from the others, such as an enable
# register beside its gate, on a net of an upper level among its buffers.
# That net then counts as a leaf, is routed on the signal layers to the
# register, and its far pins broke the clock slew limit at the typical corner
# (75 ps against 60 in signoff-2). The registers of each such net move to a
# buffer of their own beside them, of the same cell as the net's other loads,
# and the net is left to buffers.
set sink_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set buffer_loads {}
    set register_loads {}
    set other_loads 0
    foreach iterm [load_iterms $net] {
        set name [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $name]} {
            lappend buffer_loads $iterm
        } elseif {[regexp {^(SDF|DFF)} $name]} {
            lappend register_loads $iterm
        } else {
            incr other_loads
        }
    }
    if {$other_loads > 0 || [llength $buffer_loads] == 0 || [llength $register_loads] == 0} {
        continue
    }
    set master [[[lindex $buffer_loads 0] getInst] getMaster]
    set buffer [odb::dbInst_create $block $master clock_sink_buffer_$sink_buffers]
    set sink_net [odb::dbNet_create $block clock_sink_net_$sink_buffers]
    $sink_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $sink_net
    foreach iterm $register_loads {
        $iterm connect $sink_net
    }
    place_at $buffer [legal_point [mean_point [lmap iterm $register_loads {centre [$iterm getInst]}]]]
    puts "[$net getName]: [llength $register_loads] registers moved behind [$buffer getName] ([$master getName])"
    incr sink_buffers
}
puts "sink buffers: $sink_buffers"

# Each facing pair of SRAMs shares a pin channel, and the pair gets a branch
# of its own: a buffer in the channel fed from the nearest distribution buffer
# of gate_xbar, and each SRAM's clock gate beside its clock pin, in the place
# of the BUFx12f that drove the pin before the SRAMs were gated. The gate is
# an ICGx8DC, which drives the 25 fF pin in about the BUFx12f's time at SS
# (25 ps against 39 for an ICGx5). Branch padding then treats it like the
# others, measured at the SRAM pins. Hung on the register branch above a
# neighbour, four SRAM buffers loaded that branch's net and made its registers
# the latest.
set sram_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
set sram_gate_width [um [$sram_master getWidth]]
set pin_points [lmap iterm [dict keys $sram_pins] {lindex [dict get $sram_pins $iterm] 0}]
set xbar_distribution {}
foreach inst [$block getInsts] {
    if {[string match clock_distribution_gate_xbar_* [$inst getName]]} {
        lappend xbar_distribution $inst
    }
}
set sram_count 0
set channel 0
foreach cluster [cluster_points $pin_points [expr {[dict size $sram_pins] / 2}]] {
    lassign $cluster point members
    set nearest NULL
    set nearest_distance 1e9
    foreach inst $xbar_distribution {
        set d [distance $point [centre $inst]]
        if {$d < $nearest_distance} {
            set nearest $inst
            set nearest_distance $d
        }
    }
    set channel_buffer [odb::dbInst_create $block $branch_master clock_branch_sram_$channel]
    set channel_net [odb::dbNet_create $block clock_leaf_sram_$channel]
    $channel_net setSigType CLOCK
    [$channel_buffer findITerm A] connect [[$nearest findITerm Y] getNet]
    [$channel_buffer findITerm Y] connect $channel_net
    place_at $channel_buffer [legal_point $point]
    foreach member $members {
        set iterm [lindex [dict keys $sram_pins] $member]
        lassign [dict get $sram_pins $iterm] pin_point macro_x
        set buffer [$iterm getInst]
        $buffer swapMaster $sram_master
        $iterm connect $channel_net
        [[$buffer findITerm GCLK] getNet] setSigType CLOCK
        set side [expr {[lindex $pin_point 0] < $macro_x ? -1.0 - $sram_gate_width : 2.0}]
        place_at $buffer [list [expr {[lindex $pin_point 0] + $side}] [lindex $pin_point 1]]
        incr sram_count
    }
    puts [format "SRAM channel %d at (%.1f, %.1f): %d clock pins, fed from %s %.1f um away" $channel {*}$point [llength $members] [$nearest getName] $nearest_distance]
    incr channel
}
puts "SRAM clock gates: $sram_count"
detailed_placement

# SCAN ORDER
# Chains were stitched by location before the tree. Now each chain links
# registers under one leaf buffer wherever it can, so that a scan path does
# not cross between leaves and need hold buffers.
source flow/restitch.tcl

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_worst_slack -max

# REGION SINKS
# A region is a gate or the free tree, measured from its root's input. Its
# branches are padded one by one.
set regions {}
set branches {}
dict for {name info} $region_roots {
    lassign $info root root_in root_point label out_net
    dict set regions $name [list $root_in [clock_sinks $out_net]]
    foreach distribution [load_iterms $out_net] {
        foreach iterm [load_iterms [[[$distribution getInst] findITerm Y] getNet]] {
            set buffer [$iterm getInst]
            set branch_net [[$buffer findITerm Y] getNet]
            dict set branches [$buffer getName] [list [$buffer findITerm A] [clock_sinks $branch_net]]
        }
    }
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

# BRANCH PADDING
# A branch whose earliest sink arrives more than 45 ps before the latest sink
# of the whole tree gets delay buffers at its buffer's input, to within half a
# buffer of that. The latest branch is left as it is, so padding does not add to the
# insertion, and 45 ps leaves room under the skew limit for the fast corner and
# for routing. The pads are cells like the stages they stand in for, so the
# match holds at the fast corner.
set skew_target 45.0
set pad_master BUFx2_ASAP7_75t_L
set pad_delay 20.0
set pad_count 0
for {set round 0} {$round < 3} {incr round} {
    set latest 0.0
    set earliest {}
    dict for {name branch} $branches {
        lassign [arrivals [lindex $branch 1]] count low mean high
        dict set earliest $name $low
        set latest [expr {max($latest, $high)}]
    }
    set floor [expr {$latest - $skew_target}]
    set added 0
    dict for {name branch} $branches {
        set deficit [expr {$floor - [dict get $earliest $name]}]
        if {$deficit <= 0} {
            continue
        }
        set count [expr {int($deficit / $pad_delay + 0.5)}]
        set root_pin [lindex $branch 0]
        set point [centre [$root_pin getInst]]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $pad_master -load_pins [sta_pin $root_pin] \
                -location $point -buffer_name clock_pad_$pad_count -net_name clock_pad_net_$pad_count
            incr pad_count
            incr added
        }
    }
    puts [format "padding round %d: latest sink %.1f ps, %d buffers" $round $latest $added]
    if {$added == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
report_regions "INSERTION AFTER PADDING (slow corner, late)"

# FABRIC AND REGISTER CLOCKS
# Both roots get pad buffers until they sit in the middle of their partners.
# clk_reg matters in shift mode only, where scan_clk reaches its mux as it
# reaches clk_core's, while clk_reg's own pin is 100 um away. Its target is
# moved by what scan_clk's path to its mux differs from clk_reg's, against
# clk_core's.
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
proc pin_arrival {name} {
    set value [get_property [sta::find_pin $name] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock arrives at $name"
    }
    return $value
}
set shift_extra [expr {[pin_arrival reg_clock_mux.mux/B1] - [pin_arrival core_clock_mux.mux/B1]
    - [pin_arrival reg_clock_mux.mux/A1] + [pin_arrival core_clock_mux.mux/A1]}]
delete_clock [get_clocks scan_probe]
puts [format "clk_reg mux reached %.1f ps later in shift mode than in functional mode, against clk_core's" $shift_extra]

# clk_fab is centred on the spread of its pairs' differences, which is what
# the offset limit bounds. Centring its own arrivals on its partners' left the
# worst pair 4 ps further out in trial 21.
proc pad_root {net count} {
    set point [centre [[lindex [load_iterms $net] 0] getInst]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::pad_master -load_pins [lmap iterm [load_iterms $net] {sta_pin $iterm}] \
            -location $point -buffer_name clock_pad_$::pad_count -net_name clock_pad_net_$::pad_count
        incr ::pad_count
    }
    detailed_placement
    estimate_parasitics -placement
}

proc late {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Early arrivals come from the fast corner with the 0.95 derate. Scaled to
# the 1.05 of late arrivals, their differences stand for the fast corner's
# offsets, which the clock report reads from late arrivals in a session of
# that corner alone. A pair whose clk_core path is mostly wire and whose
# clk_fab path mostly cells is further out at FF than at SS.
proc early {iterm} {
    return [get_property [sta_pin $iterm] arrival_min_rise]
}

proc fab_range {} {
    set differences [lsort -real [lmap pair $::fab_pairs {expr {[late [lindex $pair 0]] - [late [lindex $pair 1]]}}]]
    set fast [lsort -real [lmap pair $::fab_pairs {expr {([early [lindex $pair 0]] - [early [lindex $pair 1]]) * 1.05 / 0.95}}]]
    return [list [lindex $differences 0] [lindex $differences end] [lindex $fast 0] [lindex $fast end]]
}

# Whole pads go in first, as many as fit under the shift wanted. A pad is
# about 25 ps at SS, more than half the pair spread, so the rest is trimmed by
# the size of the last copied stage, which drives the tree below it.
set fab_pairs [crossing_pairs [clock_sinks $fab_net]]
lassign [fab_range] low high fast_low fast_high
set count [expr {int(floor(-($low + $high) / 2.0 / $pad_delay))}]
puts [format "clk_fab: %d pairs, clk_fab minus clk_core %.1f to %.1f ps at SS, %.1f to %.1f ps at FF, %d pad buffers" \
    [llength $fab_pairs] $low $high $fast_low $fast_high [expr {max($count, 0)}]]
if {$count > 0} {
    pad_root $fab_net $count
}

# The last stage's size is chosen on the worse corner.
set last_stage [driver_inst $fab_net]
set best_master [[$last_stage getMaster] getName]
set best_worst [tcl::mathfunc::max {*}[lmap value [fab_range] {expr {abs($value)}}]]
foreach name {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2} {
    $last_stage swapMaster [$db findMaster ${name}_ASAP7_75t_SL]
    set worst [tcl::mathfunc::max {*}[lmap value [fab_range] {expr {abs($value)}}]]
    if {$worst < $best_worst - 0.05} {
        set best_worst $worst
        set best_master ${name}_ASAP7_75t_SL
    }
}
$last_stage swapMaster [$db findMaster $best_master]
detailed_placement
estimate_parasitics -placement
lassign [fab_range] low high fast_low fast_high
puts [format "clk_fab: last copied stage %s %s, clk_fab minus clk_core %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
    [$last_stage getName] $best_master $low $high $fast_low $fast_high]

set sinks [clock_sinks $reg_net]
set partners [dict get $partner_sets clk_reg]
for {set round 0} {$round < 3} {incr round} {
    lassign [arrivals $partners] partner_count partner_low partner_mean partner_high
    lassign [arrivals $sinks] count low mean high
    set target [expr {($partner_low + $partner_high) / 2.0 - $shift_extra}]
    set middle [expr {($low + $high) / 2.0}]
    set count [expr {int(($target - $middle) / $pad_delay + 0.5)}]
    puts [format "clk_reg: %.1f to %.1f ps against %d clk_core partners at %.1f to %.1f ps, %d pad buffers" \
        $low $high $partner_count $partner_low $partner_high [expr {max($count, 0)}]]
    if {$count <= 0} {
        break
    }
    pad_root $reg_net $count
}
puts "pad buffers: $pad_count"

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
