# CLOCK DOMAINS
# A flop's domain is the functional clock port behind its clock pin, traced
# back through clock gates (clock pin only), muxes and buffers, as in the first
# stitch.
proc scan_domain {net} {
    global scan_domain_of
    if {[info exists scan_domain_of($net)]} {
        return $scan_domain_of($net)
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
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set inputs [list [$inst findITerm CLK]]
        } elseif {[$master isSequential] || [$master isBlock]} {
            continue
        } else {
            set inputs {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend inputs $input
                }
            }
        }
        foreach input $inputs {
            set source [$input getNet]
            if {$source ne "NULL"} {
                lappend roots {*}[scan_domain $source]
            }
        }
    }
    set scan_domain_of($net) [lsort -unique $roots]
    return $scan_domain_of($net)
}

proc scan_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN TRACE
# Placement repair buffers some chain nets, so a chain is followed through
# buffers and inverters. Each net of a chain must reach exactly one scan input
# or scan output.
proc scan_loads {net} {
    set inputs {}
    set outputs {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend outputs [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend inputs $iterm
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return [list $inputs $outputs]
}

proc trace_chain {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    if {$net eq "NULL"} {
        error "scan_in\[$index\] is not connected"
    }
    set flops {}
    set seen {}
    while 1 {
        lassign [scan_loads $net] inputs outputs
        if {[llength $inputs] + [llength $outputs] != 1} {
            error "chain $index: net [$net getName] reaches [llength $inputs] scan inputs and scan outputs '$outputs'"
        }
        if {[llength $outputs]} {
            break
        }
        set inst [[lindex $inputs 0] getInst]
        if {[dict exists $seen $inst]} {
            error "chain $index meets [$inst getName] a second time"
        }
        dict set seen $inst 1
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "chain $index: [$inst getName] has no QN net"
        }
    }
    if {[lindex $outputs 0] ne "scan_out\[$index\]"} {
        error "chain $index ends at [lindex $outputs 0]"
    }
    return $flops
}

# Hops between flops that share a clock net, and flop to flop distance in um
proc scan_hops {orders} {
    set shared 0
    set length 0
    foreach order $orders {
        set previous ""
        foreach inst $order {
            lassign [scan_point $inst] x y
            if {$previous ne ""} {
                if {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
                    incr shared
                }
                set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
            }
            set previous $inst
            set previous_x $x
            set previous_y $y
        }
    }
    return [list $shared [ord::dbu_to_microns $length]]
}

# CHAINS AS STITCHED
# The domain of each chain and its scan ports stay as the first stitch set
# them, so only the order changes.
set chain_flops {}
set domain_chains {}
set scan_flop_count 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set flops [trace_chain $index]
    set domains {}
    foreach inst $flops {
        set roots [scan_domain [[$inst findITerm CLK] getNet]]
        if {[llength $roots] != 1} {
            error "scan flop [$inst getName] has clock roots '$roots', expected exactly one"
        }
        lappend domains $roots
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] != 1} {
        error "chain $index mixes clock domains: $domains"
    }
    dict set chain_flops $index $flops
    dict lappend domain_chains [lindex $domains 0] $index
    incr scan_flop_count [llength $flops]
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
        incr scan_flop_count -1
    }
}
if {$scan_flop_count != 0} {
    error "the chains do not hold every scan flop exactly once"
}

# Each chain keeps the net on its first scan input, driven by the scan_in
# port's buffer or by a repair buffer after it.
set chain_head {}
set chain_tail {}
dict for {index flops} $chain_flops {
    dict set chain_head $index [[[lindex $flops 0] findITerm SI] getNet]

    # The tail is the pin nearest the last flop from which only buffers and
    # inverters lead to scan_out. It moves to the new last flop.
    set tail [$block findBTerm "scan_out\[$index\]"]
    set net [$tail getNet]
    while 1 {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength $drivers] != 1} {
            error "chain $index: net [$net getName] has [llength $drivers] drivers"
        }
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        set driver [lindex $drivers 0]
        if {$loads != 1 || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
            break
        }
        set tail [$driver findITerm A]
        set net [$tail getNet]
    }
    dict set chain_tail $index $tail
}

set old_inputs {}
dict for {index flops} $chain_flops {
    foreach inst [lrange $flops 1 end] {
        dict set old_inputs [[[$inst findITerm SI] getNet] getName] 1
    }
}
lassign [scan_hops [dict values $chain_flops]] shared_before length_before

# ORDER BY LEAF NET
# Neighbours in a chain share the net on their clock pins wherever possible,
# so that their clock paths differ only in the last wire. Stitched by location
# alone, about half of the neighbours sat under different leaf buffers, and
# hold repair buffered many of their scan inputs.
# Leaf groups are then laid out as flops are in the first stitch: horizontal
# bands of equal count, one per chain, each run east along its upper half and
# back west along its lower half.
set chains {}
dict for {domain indices} $domain_chains {
    # A domain of one chain (clk_reg, 91 registers) keeps its first stitch. Its
    # last register is the one that the sign-off crossing rules name as
    # reaching scan_out; a reordered chain ended on access_wdata, which the
    # crossing check of run signoff-2 failed.
    if {[llength $indices] == 1} {
        set order [dict get $chain_flops [lindex $indices 0]]
        set y [expr {[tcl::mathop::+ {*}[lmap inst $order {lindex [scan_point $inst] 1}]] / [llength $order]}]
        lappend chains [list $y $domain $order]
        continue
    }
    set groups {}
    foreach index $indices {
        foreach inst [dict get $chain_flops $index] {
            dict lappend groups [[$inst findITerm CLK] getNet] [list $inst {*}[scan_point $inst]]
        }
    }
    set sorted {}
    dict for {leaf members} $groups {
        set y [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 2}]] / [llength $members]}]
        lappend sorted [list $y $leaf [lsort -integer -decreasing -index 2 $members]]
    }
    set sequence {}
    foreach group [lsort -integer -decreasing -index 0 $sorted] {
        lassign $group y leaf members
        foreach item $members {
            lappend sequence [list $leaf {*}$item]
        }
    }

    set count [llength $indices]
    set total [llength $sequence]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set parts {}
        foreach item [lrange $sequence $first $last] {
            dict lappend parts [lindex $item 0] [lrange $item 1 end]
        }
        set placed {}
        dict for {leaf items} $parts {
            set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / [llength $items]}]
            lappend placed [list $x $y $items]
        }
        set half [expr {($last - $first + 1) / 2}]
        set east {}
        set west {}
        set taken 0
        foreach part [lsort -integer -decreasing -index 1 $placed] {
            if {$taken < $half} {
                lappend east $part
                incr taken [llength [lindex $part 2]]
            } else {
                lappend west $part
            }
        }
        set order {}
        foreach part [lsort -integer -increasing -index 0 $east] {
            foreach item [lsort -integer -increasing -index 1 [lindex $part 2]] {
                lappend order [lindex $item 0]
            }
        }
        foreach part [lsort -integer -decreasing -index 0 $west] {
            foreach item [lsort -integer -decreasing -index 1 [lindex $part 2]] {
                lappend order [lindex $item 0]
            }
        }

        # No chain ends on a synchronizer's first stage, whose only load
        # besides its second stage would then be the scan_out wire.
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [string match $synchronizer_first [[lindex $order $end] getName]]} {
            set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
            incr end -1
        }
        set y [expr {[tcl::mathop::+ {*}[lmap inst $order {lindex [scan_point $inst] 1}]] / [llength $order]}]
        lappend chains [list $y $domain $order]
    }
}

# PORTS
# A domain keeps its scan ports, matched to its new chains north to south.
set stitched {}
dict for {domain indices} $domain_chains {
    set ports {}
    foreach index $indices {
        set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
        lappend ports [list [expr {([$box yMin] + [$box yMax]) / 2}] $index]
    }
    set ports [lsort -integer -decreasing -index 0 $ports]
    set own {}
    foreach chain $chains {
        if {[lindex $chain 1] eq $domain} {
            lappend own $chain
        }
    }
    foreach chain [lsort -integer -decreasing -index 0 $own] port $ports {
        dict set stitched [lindex $port 1] [lrange $chain 1 2]
    }
}

# STITCH
foreach index [lsort -integer [dict keys $stitched]] {
    lassign [dict get $stitched $index] domain order
    set previous [dict get $chain_head $index]
    foreach inst $order {
        set input [$inst findITerm SI]
        if {[$input getNet] ne $previous} {
            $input disconnect
            $input connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
    }
    set tail [dict get $chain_tail $index]
    if {[$tail getNet] ne $previous} {
        $tail disconnect
        $tail connect $previous
    }
}

# Repair buffers that fed only a scan input are left without loads.
set removed 0
foreach name [dict keys $old_inputs] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
            error "net [$net getName] lost every load but its driver [$driver getName]"
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}

# CHECK AND REPORT
# Every chain is traced again and must hold exactly the intended flops.
set report [open $build/scan_chains.txt w]
foreach index [lsort -integer [dict keys $stitched]] {
    lassign [dict get $stitched $index] domain order
    if {[trace_chain $index] ne $order} {
        close $report
        error "chain $index does not trace as stitched"
    }
    puts $report "chain $index domain $domain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
}
close $report

lassign [scan_hops [lmap chain $chains {lindex $chain 2}]] shared_after length_after
dict for {domain indices} $domain_chains {
    set lengths [lmap index $indices {llength [lindex [dict get $stitched $index] 1]}]
    puts "restitch $domain: chains [lsort -integer $indices], lengths [lsort -integer -unique $lengths]"
}
puts [format "scan hops under one clock net: %d before, %d after" $shared_before $shared_after]
puts [format "scan wire, flop to flop: %.0f um before, %.0f um after" $length_before $length_after]
puts "scan buffers left without loads and removed: $removed"
