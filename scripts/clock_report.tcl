# STAGE BUDGET
# Delay in ps of each class of stage on a region's latest clock path, at the
# slow corner, as the specification's clock gating section gives it. The
# figures are compared for information only. Pad buffers have no budget of
# their own; they bring early branches up to the latest.
set stage_budget {
    input_mux     35
    trunk         70
    gate          25
    distribution  60
    branch        20
    subtree       60
    leaf          35
}
set stage_classes {input_mux trunk gate distribution branch pad subtree leaf}

source flow/settings.tcl

set mode ""
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
set corner ""
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set report_path build/clock_report/clock_${mode}_$corner.txt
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

proc information {name value} {
    say [format "%-40s %8.1f  no limit" $name $value]
}

# The input through which a clock tree cell passes the clock. Anything but
# a buffer, an inverter, a clock gate or a clock mux stops the report.
proc clock_input {cell} {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![string match ICG* $master] && ![regexp {^(BUF|HB|INV|CKINV)} $master] && ![string match *clock_mux* $name]} {
        error "clock passes $name ($master), which is no buffer, inverter, clock gate or clock mux"
    }
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
            lappend inputs $pin
        }
    }
    if {[llength $inputs] != 1} {
        error "$name ($master) takes a clock at [llength $inputs] inputs"
    }
    return [lindex $inputs 0]
}

# Walks up from a clock pin to the port. Returns the nearest clock gate,
# the nearest clock mux and whether the pin sees the source inverted.
# Results are kept per net.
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
        if {[llength [get_ports -quiet -of_objects $net]] != 1} {
            error "clock net $key has no driver"
        }
        set result [list "" "" 0]
    } elseif {[llength $drivers] > 1} {
        error "clock net $key has [llength $drivers] drivers"
    } else {
        set cell [get_cells -of_objects $drivers]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        lassign [clock_root [clock_input $cell]] gate mux inverted
        if {[string match ICG* $master]} {
            set gate $name
        } elseif {[string match *clock_mux* $name]} {
            set mux $name
        } elseif {[string match *INV* $master]} {
            set inverted [expr {!$inverted}]
        }
        set result [list $gate $mux $inverted]
    }
    dict set ::roots $key $result
    return $result
}

# The tree of a clock mux is named by the functional clock port at its A1
proc tree_of {mux} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $mux/A1]]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] != 1} {
        error "no clock port found at $mux/A1"
    }
    return [get_full_name $ports]
}

proc arrival {pin edge} {
    set value [get_property $pin arrival_max_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock arrives at [get_full_name $pin]"
    }
    return $value
}

# Late arrival of the rising source edge
proc insertion {pin} {
    set inverted [lindex [clock_root $pin] 2]
    return [arrival $pin [expr {$inverted ? "fall" : "rise"}]]
}

# Count, minimum, mean and maximum
proc spread {values} {
    set sorted [lsort -real $values]
    set sum [tcl::mathop::+ 0.0 {*}$values]
    return [list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

# Levels, cell delay and whole delay of each stage class on the clock path
# of one sink. A stage runs from its cell's input to the next cell's input,
# so it holds the wire that it drives, except that the last cell's wire is
# the leaf. Cells between the port and the clock mux are input buffers.
proc clock_stages {pin} {
    set edge [expr {[lindex [clock_root $pin] 2] ? "fall" : "rise"}]
    set path {}
    set load $pin
    while {1} {
        set net [get_nets -of_objects $load]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 0} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set input [clock_input $cell]
        set input_edge $edge
        if {[string match *INV* [get_property $cell ref_name]]} {
            set input_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set path [linsert $path 0 [list $cell $input $input_edge $driver $edge]]
        set load $input
        set edge $input_edge
    }
    if {[llength $path] == 0} {
        error "[get_full_name $pin] is clocked straight from a port"
    }

    set stages {}
    foreach class $::stage_classes {
        dict set stages $class {0 0.0 0.0}
    }
    set past_mux 0
    set start 0.0
    set count [llength $path]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $path $index] cell input input_edge driver driver_edge
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[string match *clock_mux* $name]} {
            set class input_mux
            set past_mux 1
        } elseif {!$past_mux} {
            set class input_mux
        } elseif {[string match clock_trunk* $name]} {
            set class trunk
        } elseif {[string match clock_pad* $name]} {
            set class pad
        } elseif {[string match *memory_gate* $name]} {
            set class leaf
        } elseif {[string match ICG* $master] || [string match clock_free_root* $name]} {
            set class gate
        } elseif {[regexp {^clock_(drive|distribution)} $name]} {
            set class distribution
        } elseif {[string match clock_branch* $name]} {
            set class branch
        } elseif {$index + 1 == $count && [regexp {^(clkbuf|clkload|clock_)} $name]} {
            set class leaf
        } elseif {[regexp {^(clkbuf|clkload|clock_)} $name]} {
            set class subtree
        } else {
            error "clock path of [get_full_name $pin] passes $name ($master), which is in no stage class"
        }
        if {$index + 1 < $count} {
            set next [lindex $path [expr {$index + 1}]]
            set end [arrival [lindex $next 1] [lindex $next 2]]
        } else {
            set end [arrival $driver $driver_edge]
        }
        set cell_delay [expr {[arrival $driver $driver_edge] - [arrival $input $input_edge]}]
        lassign [dict get $stages $class] levels cells delay
        dict set stages $class [list [expr {$levels + 1}] [expr {$cells + $cell_delay}] [expr {$delay + $end - $start}]]
        set start $end
    }
    if {!$past_mux} {
        error "clock path of [get_full_name $pin] has no clock mux"
    }
    lassign [dict get $stages leaf] levels cells delay
    dict set stages leaf [list $levels $cells [expr {$delay + [arrival $pin $edge] - $start}]]
    return $stages
}

set misses 0
set failed [catch {
    # MODE AND CORNER
    set kit_corners {slow SS fast FF}
    if {![dict exists $kit_corners $corner]} {
        error "CORNER must be slow or fast, not '$corner'"
    }
    set sources {func clk_core shift scan_clk}
    if {![dict exists $sources $mode]} {
        error "MODE must be func or shift, not '$mode'"
    }
    set source_clock [dict get $sources $mode]
    set database $build/final.odb
    if {[info exists ::env(DATABASE)]} {
        set database $::env(DATABASE)
    }
    if {![file readable $database]} {
        error "database $database not found"
    }
    say "clock report: $database, $mode mode, $corner corner"

    # DESIGN
    # One corner's Liberty only, since arrivals read from several loaded
    # corners are the worst of them all.
    # With SE held at 1 in shift mode, the clock gate's conditional falling
    # arc holds, and the timer then drops the gate's unconditional arc, which
    # alone carries the rising edge. In that mode the sequential Liberty is
    # read from a copy without the condition.
    source $platform/liberty_suppressions.tcl
    set liberty_folder [file rootname $report_path]_liberty
    foreach vt {L SL} {
        foreach lib [cell_libs [dict get $kit_corners $corner] $vt] {
            if {$mode eq "shift" && [string match *_SEQ_* [file tail $lib]]} {
                set file [open $lib]
                set text [read $file]
                close $file
                regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
                file mkdir $liberty_folder
                set lib $liberty_folder/[file tail $lib]
                set file [open $lib w]
                puts -nonewline $file $text
                close $file
            }
            read_liberty $lib
        }
    }
    read_liberty $ram_lib
    read_db $database
    if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
        error "time unit is not ps"
    }
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set clock_names [lmap clock [all_clocks] {get_name $clock}]
    if {$source_clock ni $clock_names} {
        error "constraints/$mode.sdc defines no $source_clock"
    }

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
        # Clock wires above the leaves are estimated as in the clock tree
        # stage, from the figures extracted on M6 and M7.
        source $platform/setRC.tcl
        set_wire_rc -clock -resistance 0.0155 -capacitance 0.122
        estimate_parasitics -placement
        say "parasitics: estimated from placement, clock wires as extracted on M6 and M7"
    }

    # SINKS
    # Each sink belongs to the tree of the clock mux on its path. In shift
    # mode scan_clk reaches all three trees.
    set edge_clocks [expr {$mode eq "func" ? {clk_core clk_fab} : {scan_clk}}]
    foreach clock $edge_clocks {
        set falling [all_registers -fall_clock $clock -clock_pins]
        if {[llength $falling]} {
            error "$clock reaches [llength $falling] registers on its falling edge, starting with [get_full_name [lindex $falling 0]]"
        }
    }
    set roots {}
    set trees {}
    set tree_pins {}
    foreach pin [all_registers -clock $source_clock -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set mux [lindex [clock_root $pin] 1]
        if {$mux eq ""} {
            error "[get_full_name $pin] has no clock mux on its clock path"
        }
        if {![dict exists $trees $mux]} {
            dict set trees $mux [tree_of $mux]
        }
        dict lappend tree_pins [dict get $trees $mux] $pin
    }
    if {$mode eq "func" && [lsort [dict keys $tree_pins]] ne "clk_core"} {
        error "clk_core reaches the trees of [lsort [dict keys $tree_pins]]"
    }
    if {![dict exists $tree_pins clk_core]} {
        error "no clk_core sinks found"
    }
    set core_pins [dict get $tree_pins clk_core]
    set core_arrival {}
    foreach pin $core_pins {
        dict set core_arrival [get_full_name [get_cells -of_objects $pin]] [insertion $pin]
    }
    foreach sram [get_cells -filter "ref_name == $ram_master"] {
        if {![dict exists $core_arrival [get_full_name $sram]]} {
            error "SRAM [get_full_name $sram] is not a sink of the clk_core tree"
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
    foreach pin $core_pins {
        set gate [lindex [clock_root $pin] 0]
        set value [dict get $core_arrival [get_full_name [get_cells -of_objects $pin]]]
        if {$gate eq ""} {
            set gate free
        }
        dict lappend regions $gate [list $value $pin]
    }

    say ""
    say "clk_core insertion from $source_clock"
    say [format "%-24s %6s %8s %8s %8s %8s" region sinks min_ps mean_ps max_ps skew_ps]
    set skews {}
    set latest {}
    dict for {name sinks} $regions {
        if {[llength $sinks] == 0} {
            error "no sinks found for region $name"
        }
        lassign [spread [lmap sink $sinks {lindex $sink 0}]] count low mean high
        dict set skews $name [expr {$high - $low}]
        dict set latest $name [lindex [lsort -real -index 0 $sinks] end 1]
        say [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" $name $count $low $mean $high [expr {$high - $low}]]
    }
    lassign [spread [dict values $core_arrival]] count low core_mean high
    set core_insertion $high
    set core_spread [expr {$high - $low}]
    say [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" clk_core $count $low $core_mean $high $core_spread]

    # STAGES
    say ""
    say "Stages of each region's latest clock path against the stage budget, for information."
    say "Each stage holds its cells and the wires that they drive. The leaf is the last buffer, or an SRAM's own gate, and its wire."
    dict for {name pin} $latest {
        set stages [clock_stages $pin]
        say ""
        say [format "%s: %s at %.1f ps" $name [get_full_name $pin] [insertion $pin]]
        say [format "  %-10s %6s %8s %8s %9s %10s %15s" stage levels cell_ps wire_ps delay_ps budget_ps over_budget_ps]
        foreach class $stage_classes {
            lassign [dict get $stages $class] levels cells delay
            set row [format "  %-10s %6s %8.1f %8.1f %9.1f" $class $levels $cells [expr {$delay - $cells}] $delay]
            if {[dict exists $stage_budget $class]} {
                set budget [dict get $stage_budget $class]
                say [format "%s %10.1f %+15.1f" $row $budget [expr {$delay - $budget}]]
            } else {
                say [format "%s %10s %15s" $row - -]
            }
        }
    }

    # TREES
    # In shift mode the clk_fab and clk_reg trees are compared with
    # clk_core's by mean arrival, which no target bounds.
    if {$mode eq "shift"} {
        say ""
        say "Trees under scan_clk"
        say [format "%-24s %6s %8s %8s %8s %8s %22s" tree sinks min_ps mean_ps max_ps skew_ps mean_minus_clk_core_ps]
        set tree_means {}
        foreach tree {clk_core clk_fab clk_reg} {
            if {![dict exists $tree_pins $tree]} {
                error "scan_clk reaches no sink of the $tree tree"
            }
            lassign [spread [lmap pin [dict get $tree_pins $tree] {insertion $pin}]] count low mean high
            dict set tree_means $tree $mean
            say [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f %22.1f" $tree $count $low $mean $high [expr {$high - $low}] [expr {$mean - $core_mean}]]
        }
    }

    # ENABLES
    set enable_slacks {}
    if {$mode eq "func"} {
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
    }

    # CROSSINGS
    # Each pair of a clk_fab register and a clk_core register joined by a
    # data path, in either direction, compares their clock arrivals. Scan
    # pins carry no transfer in the functional mode.
    set crossing 0.0
    if {$mode eq "func"} {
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
    }

    # TARGETS
    say ""
    incr misses [target "clk_core insertion_ps" $core_insertion <=350 [expr {$core_insertion <= 350.0}]]
    incr misses [target "clk_core skew_ps" $core_spread <=80 [expr {$core_spread <= 80.0}]]
    dict for {name skew} $skews {
        incr misses [target "$name skew_ps" $skew <=80 [expr {$skew <= 80.0}]]
    }
    if {$mode eq "func"} {
        dict for {gate slack} $enable_slacks {
            incr misses [target "$gate enable_slack_ps" $slack >=0 [expr {$slack >= 0.0}]]
        }
        incr misses [target "clk_fab offset at crossings_ps" $crossing <=40 [expr {$crossing <= 40.0}]]
    } else {
        foreach tree {clk_fab clk_reg} {
            information "$tree mean minus clk_core mean_ps" [expr {[dict get $tree_means $tree] - $core_mean}]
        }
    }
} message]

if {$failed} {
    puts stderr $::errorInfo
    say "clock report: $message"
}
finish [expr {$failed || $misses > 0}]
