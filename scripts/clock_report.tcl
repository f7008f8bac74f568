source flow/settings.tcl

set corner ""
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set report_path build/clock_report/clock_$corner.txt
if {[info exists ::env(REPORT)]} {
    set report_path $::env(REPORT)
}
file delete -force $report_path
set lines {}

proc say {text} {
    lappend ::lines $text
    puts $text
}

# The report is written on every exit, so that a run that stopped early
# leaves a failed report and never an older passing one.
proc finish {failed} {
    if {$failed} {
        say "CLOCK REPORT FAIL"
    } else {
        say "CLOCK REPORT PASS"
    }
    file mkdir [file dirname $::report_path]
    set file [open $::report_path w]
    puts $file [join $::lines \n]
    close $file
    exit $failed
}

proc target {name value limit pass} {
    say [format "%-40s %8.1f  limit %-6s %s" $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
    return [expr {!$pass}]
}

# Walks up from a clock pin through buffers and inverters. Returns the first
# other driver (a clock gate, the mux at the tree root, or a port) and whether
# the pin sees the source inverted. Results are kept per net.
proc clock_root {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        error "[get_full_name $pin] is not connected"
    }
    set key [get_full_name $net]
    if {[dict exists $::roots $key]} {
        return [dict get $::roots $key]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports] != 1} {
            error "clock net $key has no driver"
        }
        set result [list port [get_full_name $ports] 0]
    } elseif {[llength $drivers] > 1} {
        error "clock net $key has [llength $drivers] drivers"
    } else {
        set cell [get_cells -of_objects $drivers]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            set result [list gate [get_full_name $cell] 0]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lassign [clock_root [get_pins -of_objects $cell -filter "direction == input"]] kind root inverted
            if {[string match *INV* $master]} {
                set inverted [expr {!$inverted}]
            }
            set result [list $kind $root $inverted]
        } else {
            set result [list root [get_full_name $drivers] 0]
        }
    }
    dict set ::roots $key $result
    return $result
}

# Late arrival of the rising source edge
proc insertion {pin} {
    set inverted [lindex [clock_root $pin] 2]
    set edge [expr {$inverted ? "fall" : "rise"}]
    set value [get_property $pin arrival_max_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock arrives at [get_full_name $pin]"
    }
    return $value
}

# Count, minimum, mean and maximum
proc spread {values} {
    set sorted [lsort -real $values]
    set sum [tcl::mathop::+ 0.0 {*}$values]
    return [list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

set misses 0
set failed [catch {
    # CORNER
    set kit_corners {slow SS fast FF}
    if {![dict exists $kit_corners $corner]} {
        error "CORNER must be slow or fast, not '$corner'"
    }
    set database $build/final.odb
    if {[info exists ::env(DATABASE)]} {
        set database $::env(DATABASE)
    }
    if {![file readable $database]} {
        error "database $database not found"
    }
    say "clock report: $database, $corner corner"

    # DESIGN
    # One corner's Liberty only, since arrivals read from several loaded
    # corners are the worst of them all.
    source $platform/liberty_suppressions.tcl
    foreach vt {L SL} {
        foreach lib [cell_libs [dict get $kit_corners $corner] $vt] {
            read_liberty $lib
        }
    }
    read_liberty $ram_lib
    read_db $database
    if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
        error "time unit is not ps"
    }
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc

    # PARASITICS
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        if {![file readable $::env(SPEF)]} {
            error "SPEF $::env(SPEF) not found"
        }
        read_spef $::env(SPEF)

        # A SPEF from another database only warns, and leaves nets bare
        sta::with_output_to_variable annotation {
            report_parasitic_annotation -report_unannotated
        }
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
            error "parasitic annotation report not understood"
        }
        # A driver without a load (a dummy clock load, an unread input) has
        # no wire to annotate, so only drivers with loads count.
        set bare_names {}
        set section ""
        foreach line [split $annotation \n] {
            if {[regexp {^Found \d+ unannotated} $line]} {
                set section bare
            } elseif {[regexp {^Found \d+ partially} $line]} {
                set section partial
            } elseif {$section eq "bare" && [regexp {^ (\S+)$} $line -> name]} {
                set name [string map {\\ {}} $name]
                set slash [string last / $name]
                if {$slash < 0} {
                    set term [[ord::get_db_block] findBTerm $name]
                } else {
                    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
                    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
                }
                if {$term eq "NULL"} {
                    error "annotation report names $name, which is not in the database"
                }
                set net [$term getNet]
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend bare_names $name
                }
            }
        }
        if {[llength $bare_names] + $partial > 0} {
            error "$::env(SPEF) leaves [llength $bare_names] loaded drivers without parasitics and $partial in part, among them [lrange $bare_names 0 2]"
        }
        say "parasitics: $::env(SPEF)"
    } else {
        # Clock wires are estimated on M5 as in the clock tree stage. The
        # platform's clock figure has nearly three times M5's resistance.
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        say "parasitics: estimated from placement, clock wires on M5"
    }

    # SINKS
    foreach clock {clk_core clk_fab} {
        set falling [all_registers -fall_clock $clock -clock_pins]
        if {[llength $falling]} {
            error "$clock reaches [llength $falling] registers on its falling edge, starting with [get_full_name [lindex $falling 0]]"
        }
    }
    set roots {}
    set core_pins {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend core_pins $pin
        }
    }
    if {[llength $core_pins] == 0} {
        error "no clk_core sinks found"
    }
    set core_arrival {}
    foreach pin $core_pins {
        dict set core_arrival [get_full_name [get_cells -of_objects $pin]] [insertion $pin]
    }
    foreach sram [get_cells -filter "ref_name == $ram_master"] {
        if {![dict exists $core_arrival [get_full_name $sram]]} {
            error "SRAM [get_full_name $sram] is not clocked by clk_core"
        }
    }

    # REGIONS
    # A sink belongs to the gate that it reaches through buffers and
    # inverters, and otherwise to the free tree.
    set gates {}
    foreach cell [get_cells -filter "ref_name =~ ICG*"] {
        dict set gates [get_full_name $cell] $cell
    }
    if {[dict size $gates] == 0} {
        error "no clock gate found"
    }
    set gates [lsort -stride 2 $gates]
    set regions {}
    foreach gate [dict keys $gates] {
        dict set regions $gate {}
    }
    dict set regions free {}
    set free_roots {}
    foreach pin $core_pins {
        lassign [clock_root $pin] kind root
        set value [dict get $core_arrival [get_full_name [get_cells -of_objects $pin]]]
        if {$kind eq "gate"} {
            dict lappend regions $root $value
        } else {
            dict lappend regions free $value
            dict set free_roots $root 1
        }
    }
    if {[dict size $free_roots] > 1} {
        error "ungated sinks hang from several roots: [dict keys $free_roots]"
    }

    say ""
    say [format "%-24s %6s %8s %8s %8s %8s" region sinks min_ps mean_ps max_ps skew_ps]
    set skews {}
    dict for {name values} $regions {
        if {[llength $values] == 0} {
            error "no sinks found for region $name"
        }
        lassign [spread $values] count low mean high
        dict set skews $name [expr {$high - $low}]
        say [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" $name $count $low $mean $high [expr {$high - $low}]]
    }
    lassign [spread [dict values $core_arrival]] count low mean high
    set core_insertion $high
    set core_spread [expr {$high - $low}]
    say [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" clk_core $count $low $mean $high $core_spread]

    # ENABLES
    set enable_slacks {}
    say ""
    say [format "%-24s %16s" gate enable_slack_ps]
    dict for {gate cell} $gates {
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        if {"clk_core" ni [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
            error "$gate is not clocked by clk_core"
        }
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
        if {$pin eq "" || [get_nets -quiet -of_objects $pin] in {"" NULL}} {
            error "$gate has no connected enable pin"
        }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "$gate enable has no setup check"
        }
        dict set enable_slacks $gate $slack
        say [format "%-24s %16.1f" $gate $slack]
    }

    # CROSSINGS
    # Each pair of a clk_fab register and a clk_core register joined by a
    # data path, in either direction, compares their clock arrivals. Scan
    # pins carry no transfer in the functional mode.
    set fab_pins [all_registers -clock clk_fab -clock_pins]
    if {[llength $fab_pins] == 0} {
        error "no clk_fab sinks found"
    }
    set pairs {}
    set fab_values {}
    foreach fab_pin $fab_pins {
        set fab_cell [get_cells -of_objects $fab_pin]
        set fab_value [insertion $fab_pin]
        lappend fab_values $fab_value
        set outputs [get_pins -of_objects $fab_cell -filter "direction == output"]
        foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
            if {[$endpoint is_top_level_port] || [get_property $endpoint lib_pin_name] in {SI SE}} {
                continue
            }
            set core_cell [get_full_name [get_cells -of_objects $endpoint]]
            if {[dict exists $core_arrival $core_cell]} {
                dict set pairs fab_to_core [get_full_name $fab_cell] $core_cell [expr {$fab_value - [dict get $core_arrival $core_cell]}]
            }
        }
        set inputs {}
        foreach pin [get_pins -of_objects $fab_cell -filter "direction == input"] {
            if {![get_property $pin is_clock] && [get_property $pin lib_pin_name] ni {SI SE}} {
                lappend inputs $pin
            }
        }
        foreach startpoint [get_fanin -to $inputs -startpoints_only -flat] {
            if {[$startpoint is_top_level_port]} {
                continue
            }
            set core_cell [get_full_name [get_cells -of_objects $startpoint]]
            if {[dict exists $core_arrival $core_cell]} {
                dict set pairs core_to_fab $core_cell [get_full_name $fab_cell] [expr {$fab_value - [dict get $core_arrival $core_cell]}]
            }
        }
    }
    if {[dict size $pairs] == 0} {
        error "no register pair between clk_fab and clk_core found"
    }
    say ""
    say [format "%-24s %6s %8s %8s %8s %8s" clock sinks min_ps mean_ps max_ps skew_ps]
    lassign [spread $fab_values] count low mean high
    say [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" clk_fab $count $low $mean $high [expr {$high - $low}]]
    say ""
    say "clk_fab arrival minus clk_core arrival over register pairs"
    say [format "%-12s %6s %8s %8s  %s" direction pairs min_ps max_ps "worst pair (launch, capture)"]
    set crossing 0.0
    foreach direction {fab_to_core core_to_fab} {
        if {![dict exists $pairs $direction]} {
            say [format "%-12s %6d" $direction 0]
            continue
        }
        set count 0
        set low 1e9
        set high -1e9
        set worst_value 0.0
        set worst_pair {}
        dict for {launch captures} [dict get $pairs $direction] {
            dict for {capture difference} $captures {
                incr count
                set low [expr {min($low, $difference)}]
                set high [expr {max($high, $difference)}]
                if {abs($difference) >= abs($worst_value)} {
                    set worst_value $difference
                    set worst_pair [list $launch $capture]
                }
            }
        }
        set crossing [expr {max($crossing, abs($worst_value))}]
        say [format "%-12s %6d %8.1f %8.1f  %s" $direction $count $low $high [join $worst_pair ", "]]
    }

    # TARGETS
    say ""
    incr misses [target "clk_core insertion_ps" $core_insertion <=350 [expr {$core_insertion <= 350.0}]]
    incr misses [target "clk_core skew_ps" $core_spread <=80 [expr {$core_spread <= 80.0}]]
    dict for {name skew} $skews {
        incr misses [target "$name skew_ps" $skew <=80 [expr {$skew <= 80.0}]]
    }
    dict for {gate slack} $enable_slacks {
        incr misses [target "$gate enable_slack_ps" $slack >=0 [expr {$slack >= 0.0}]]
    }
    incr misses [target "clk_fab offset at crossings_ps" $crossing <=40 [expr {$crossing <= 40.0}]]
} message]

if {$failed} {
    puts stderr $::errorInfo
    say "clock report: $message"
}
finish [expr {$failed || $misses > 0}]
