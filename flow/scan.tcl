source flow/settings.tcl
set checkpoint $build/spares.odb
source flow/read_design.tcl
set block [ord::get_db_block]
set clock_ports {clk_core clk_fab clk_reg}

# CLOCK DOMAINS
# A flop's domain is the functional clock port behind its clock pin, traced
# back through clock gates (clock pin only), muxes and buffers.
proc clock_root {net} {
    global clock_ports root_of
    if {[info exists root_of($net)]} {
        return $root_of($net)
    }
    set roots {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $clock_ports} {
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
                lappend roots {*}[clock_root $source]
            }
        }
    }
    set root_of($net) [lsort -unique $roots]
    return $root_of($net)
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The first register of a sync_cell must not drive a scan output, or it would
# have a load besides its second stage.
proc first_stage {inst} {
    return [string match $::synchronizer_first [$inst getName]]
}

# Spare flops stay off the chains, with their scan inputs tied low.
set flops_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} {
        continue
    }
    set roots [clock_root [[$inst findITerm CLK] getNet]]
    if {[llength $roots] != 1} {
        error "scan flop [$inst getName] has clock roots '$roots', expected exactly one"
    }
    dict lappend flops_of [lindex $roots 0] $inst
}
dict for {domain flops} $flops_of {
    puts "domain $domain: [llength $flops] scan flops"
}

# CHAINS PER DOMAIN
# Each domain gets at least one chain, and each further chain goes to the
# domain whose chains are longest, so that the longest chain is as short as
# the domains allow.
set chains_of [dict map {domain flops} $flops_of {expr 1}]
for {set chain [dict size $chains_of]} {$chain < $scan_chains} {incr chain} {
    set longest ""
    set worst 0.0
    dict for {domain flops} $flops_of {
        set length [expr {double([llength $flops]) / [dict get $chains_of $domain]}]
        if {$length > $worst} {
            set worst $length
            set longest $domain
        }
    }
    dict incr chains_of $longest
}

# ORDER BY LOCATION
# A domain's flops are cut into horizontal bands of equal count, one per chain.
# Each chain runs east along the upper half of its band and back west along
# the lower half, so it starts and ends near the scan pins on the west edge.
set chains {}
dict for {domain flops} $flops_of {
    set count [dict get $chains_of $domain]
    set placed [lmap inst $flops {list $inst {*}[location $inst]}]
    set placed [lsort -integer -decreasing -index 2 $placed]
    set total [llength $placed]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set members [lrange $placed $first $last]
        set half [expr {[llength $members] / 2}]
        set east [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set west [lsort -integer -decreasing -index 1 [lrange $members $half end]]
        set order [lmap item [concat $east $west] {lindex $item 0}]
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [first_stage [lindex $order $end]]} {
            set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
            incr end -1
        }
        set y [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 2}]] / [llength $members]}]
        lappend chains [list $y $domain $order]
    }
}

# PORTS
# Chains and scan port pairs are matched north to south.
proc port_height {name} {
    set bterm [$::block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set pairs {}
for {set index 0} {$index < $scan_chains} {incr index} {
    lappend pairs [list [port_height "scan_in\[$index\]"] $index]
}
set pairs [lsort -integer -decreasing -index 0 $pairs]
set chains [lsort -integer -decreasing -index 0 $chains]

# STITCH
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set report [open $build/scan_chains.txt w]
foreach chain $chains pair $pairs {
    lassign $chain y domain order
    set index [lindex $pair 1]
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties scan_out low. The tie cell goes once nothing else uses it.
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
            set driver [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $previous
    puts $report "chain $index domain $domain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
}
close $report
puts "scan chains: [llength $chains]"

write_db $build/scan.odb
