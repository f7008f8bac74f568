source flow/settings.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# CLOCK REGIONS
# A flop's region is the first clock gate above its clock pin, through the
# tree's buffers, or the clock port's tree where there is none: free for
# clk_core's ungated tree, clk_fab or clk_reg.
proc region_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        set name [$driver getName]
        if {[string match ICG* $master]} {
            return $name
        }
        if {[string match *clock_mux* $name]} {
            return [dict get {core_clock_mux.mux free fab_clock_mux.mux clk_fab reg_clock_mux.mux clk_reg} $name]
        }
        if {![regexp {^(BUF|HB|INV|CKINV|AO22)} $master]} {
            break
        }
        set net [[lindex [lmap input [$driver getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set input
        }] 0] getNet]
    }
    error "no clock region found above [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A flop is in its own clock's region, and a gate in the region of its
# group's first flop, which is the region with most registers around it.
set spares {}
set region_of_flop {}
foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]]} {
        continue
    }
    regexp "^(${spare_prefix}\\d+)_" [$inst getName] -> group
    lappend spares [list $group $inst]
    if {[[$inst getMaster] isSequential]} {
        dict set region_of_flop [$inst getName] [region_of [$inst findITerm CLK]]
    }
}
set group_region {}
foreach name [lsort -dictionary [dict keys $region_of_flop]] {
    regexp "^(${spare_prefix}\\d+)_" $name -> group
    if {![dict exists $group_region $group]} {
        dict set group_region $group [dict get $region_of_flop $name]
    }
}
if {[llength $spares] == 0} {
    error "no spare cells in $::env(DATABASE)"
}

# VIEW
# Each spare with its cell, its centre in um and the clock region of its
# group, for whoever plans a metal-only ECO.
set view [open $::env(VIEW) w]
puts $view "instance,cell,x_um,y_um,clock_region"
foreach item [lsort -index 0 -dictionary [lmap item $spares {list [[lindex $item 1] getName] {*}$item}]] {
    lassign $item name group inst
    if {[dict exists $region_of_flop $name]} {
        set region [dict get $region_of_flop $name]
    } elseif {[dict exists $group_region $group]} {
        set region [dict get $group_region $group]
    } else {
        error "spare group $group has no flop"
    }
    set region [string map {\\ {}} $region]
    puts $view [format "%s,%s,%.3f,%.3f,%s" $name [[$inst getMaster] getName] {*}[centre $inst] $region]
}
close $view

# REACH
# The largest distance from a register or logic cell of the final layout to
# the centre of its nearest group.
set members {}
foreach item $spares {
    lassign $item group inst
    dict lappend members $group [centre $inst]
}
set points [lmap group [dict keys $members] {
    set points [dict get $members $group]
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}]
set reach 0.0
set farthest ""
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match FILLER* [$master getName]]
        || [string match $spare_prefix* [$inst getName]]} {
        continue
    }
    incr cells
    lassign [centre $inst] x y
    set nearest 1e9
    foreach point $points {
        set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
    }
    if {$nearest > $reach} {
        set reach $nearest
        set farthest [$inst getName]
    }
}
puts [format "spares: %d cells in %d groups beside %d placed cells, reach %.1f um at most, from %s" \
    [llength $spares] [dict size $members] $cells $reach $farthest]

# The same by region, from each register to the nearest spare flop of its
# own region
set flops_by_region {}
foreach item $spares {
    lassign $item group inst
    if {[dict exists $region_of_flop [$inst getName]]} {
        dict lappend flops_by_region [dict get $region_of_flop [$inst getName]] [centre $inst]
    }
}
set region_reach {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} {
        continue
    }
    set region [region_of [$inst findITerm CLK]]
    lassign [centre $inst] x y
    set nearest 1e9
    if {[dict exists $flops_by_region $region]} {
        foreach point [dict get $flops_by_region $region] {
            set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
        }
    }
    lassign [expr {[dict exists $region_reach $region] ? [dict get $region_reach $region] : {0 0.0 0}}] count farthest beyond
    dict set region_reach $region [list [incr count] [expr {max($farthest, $nearest)}] [expr {$beyond + ($nearest > $spare_reach)}]]
}
puts [format "%-28s %9s %11s %9s %13s" region registers spare_flops reach_um "beyond reach"]
foreach region [lsort [dict keys $region_reach]] {
    lassign [dict get $region_reach $region] count farthest beyond
    set flops [expr {[dict exists $flops_by_region $region] ? [llength [dict get $flops_by_region $region]] : 0}]
    puts [format "%-28s %9d %11d %9s %13d" [string map {\\ {}} $region] $count $flops \
        [expr {$flops ? [format %.1f $farthest] : "none"}] $beyond]
}
