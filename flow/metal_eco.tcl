source flow/settings.tcl
set checkpoint $build/final.odb
source flow/read_design.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set eco $build/spare_eco
file mkdir $eco

# EDIT COMMANDS
# Every net whose pins change is kept, to be routed again. A spare in use is
# taken off its ties, which stay dont_touch for the other spares.
set touched {}
set tie_nets {}
set used {}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc spare_take {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || ![string match $::spare_prefix* $name]} {
        error "$name is not a spare cell"
    }
    if {[dict exists $::used $name]} {
        return $inst
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "spare $name is in use already, it drives [$net getName]"
        }
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match $::spare_prefix*_tie* [$net getName]]} {
            $net setDoNotTouch 0
            $iterm disconnect
            dict set ::tie_nets [$net getName] $net
            touch $net
        }
    }
    dict set ::used $name $inst
    return $inst
}

proc signal_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        error "net $name is a [$net getSigType] net or dont_touch, and an ECO here leaves it"
    }
    return $net
}

# A pin of a spare joined to a design net, or to a new net of that name
proc spare_connect {name pin net_name} {
    set inst [spare_take $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
    } else {
        set net [signal_net $net_name]
    }
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Two spare inverters between a net's driver and all of its loads
proc spare_insert {net_name first second} {
    set net [signal_net $net_name]
    foreach name [list $first $second] {
        set inst [spare_take $name]
        if {![string match INV* [[$inst getMaster] getName]]} {
            error "spare $name is not an inverter"
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        error "net $net_name reaches a port, which keeps its own buffer"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        error "net $net_name has no loads"
    }
    set middle [odb::dbNet_create $::block eco_${first}_y]
    set output [odb::dbNet_create $::block eco_${second}_y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [[$::block findInst $first] findITerm A] connect $net
    [[$::block findInst $first] findITerm Y] connect $middle
    [[$::block findInst $second] findITerm A] connect $middle
    [[$::block findInst $second] findITerm Y] connect $output
    foreach changed [list $net $middle $output] {
        touch $changed
    }
    puts "spare_insert: $first and $second between the driver of $net_name and its [llength $loads] loads"
}

# EDITS
# Only connections change: no cell is added, moved or resized, and the fill
# stays, so the base layers are those of the start database.
global_route -start_incremental
source $::env(EDITS)
if {[dict size $used] == 0} {
    error "the edits in $::env(EDITS) use no spare"
}
dict for {name net} $tie_nets {
    $net setDoNotTouch 1
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "spares used: [join [dict keys $used] {, }]"
puts "nets routed again: [dict size $touched] ([join [dict keys $touched] {, }])"

write_db $eco/edit.odb
