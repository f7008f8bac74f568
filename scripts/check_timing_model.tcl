source flow/settings.tcl
set_thread_count $threads

set corner ""
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set report_path build/timing_model/$corner.txt
if {[info exists ::env(REPORT)]} {
    set report_path $::env(REPORT)
}
file delete -force $report_path
set report_lines {}

proc say {text} {
    lappend ::report_lines $text
    puts $text
}

# The report is written on every exit, so that a run that stopped early
# leaves a failed report and never an older passing one.
proc finish {failed} {
    if {$failed} {
        say "TIMING MODEL FAIL"
    } else {
        say "TIMING MODEL PASS"
    }
    file mkdir [file dirname $::report_path]
    set file [open $::report_path w]
    puts $file [join $::report_lines \n]
    close $file
    exit $failed
}

# LIBERTY READER
# Statements are {group NAME ARGUMENTS STATEMENTS}, {simple NAME VALUE} or
# {complex NAME ARGUMENTS}. Anything else in the file stops the check.
proc next_token {{newline 0}} {
    while {$::position < [llength $::tokens]} {
        set token [lindex $::tokens $::position]
        incr ::position
        if {$token ne "\n" || $newline} {
            return $token
        }
    }
    error "$::model ends inside a statement"
}

proc parse_body {} {
    set statements {}
    while 1 {
        set name [next_token]
        if {$name eq "\}"} {
            return $statements
        }
        if {![regexp {^[A-Za-z_][A-Za-z0-9_.]*$} $name]} {
            error "$::model: '$name' where a statement should begin (token $::position)"
        }
        set mark [next_token]
        if {$mark eq ":"} {
            set value [string trim [next_token] \"]
            set end [next_token 1]
            if {$end ni [list ";" "\n"]} {
                error "$::model: attribute $name = $value ends with '$end' (token $::position)"
            }
            lappend statements [list simple $name $value]
        } elseif {$mark eq "("} {
            set arguments {}
            while {[set token [next_token]] ne ")"} {
                if {$token in [list "(" "\{" "\}" ";" ":"]} {
                    error "$::model: '$token' in the arguments of $name (token $::position)"
                }
                if {$token ne ","} {
                    lappend arguments [string trim $token \"]
                }
            }
            set end [next_token 1]
            if {$end eq "\{"} {
                lappend statements [list group $name $arguments [parse_body]]
            } elseif {$end in [list ";" "\n"]} {
                lappend statements [list complex $name $arguments]
            } else {
                error "$::model: $name (...) is followed by '$end' (token $::position)"
            }
        } else {
            error "$::model: '$mark' after $name (token $::position)"
        }
    }
}

# The groups of one kind among a group's statements
proc groups {statements kind} {
    set found {}
    foreach statement $statements {
        if {[lindex $statement 0] eq "group" && [lindex $statement 1] eq $kind} {
            lappend found $statement
        }
    }
    return $found
}

# A simple or complex attribute's value, or "" when it is absent
proc attribute {statements name} {
    foreach statement $statements {
        if {[lindex $statement 0] in {simple complex} && [lindex $statement 1] eq $name} {
            return [lindex $statement 2]
        }
    }
    return ""
}

proc numbers {text what} {
    set values {}
    foreach word [split $text ,] {
        set word [string trim $word]
        if {![string is double -strict $word]} {
            error "$::model: '$word' in $what is not a number"
        }
        lappend values $word
    }
    if {[llength $values] == 0} {
        error "$::model: $what has no values"
    }
    return $values
}

# Linear between the load points and beyond the last two, as the timer does
proc table_value {table load} {
    lassign $table index values
    if {[llength $index] == 0} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    set segment 0
    while {$segment < $last && $load > [lindex $index [expr {$segment + 1}]]} {
        incr segment
    }
    set x0 [lindex $index $segment]
    set x1 [lindex $index [expr {$segment + 1}]]
    set y0 [lindex $values $segment]
    set y1 [lindex $values [expr {$segment + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set failed [catch {
    # INPUTS
    set corners {slow {SS ss} fast {FF ff}}
    if {![dict exists $corners $corner]} {
        error "CORNER must be one of: [dict keys $corners]"
    }
    lassign [dict get $corners $corner] kit_corner suffix
    set database $build/final.odb
    if {[info exists ::env(DATABASE)]} {
        set database $::env(DATABASE)
    }
    set views $build/views
    if {[info exists ::env(VIEWS)]} {
        set views $::env(VIEWS)
    }
    set model $views/bojnurd_$suffix.lib
    set spef $views/bojnurd.spef
    set parasitics spef
    if {[info exists ::env(PARASITICS)]} {
        set parasitics $::env(PARASITICS)
    }
    set inputs [list $model $database constraints/func.sdc]
    if {$parasitics eq "spef"} {
        lappend inputs $spef
        set source_of_parasitics $spef
    } elseif {$parasitics eq "placement"} {
        set source_of_parasitics "parasitics estimated from placement"
    } else {
        error "PARASITICS must be spef or placement"
    }
    foreach file $inputs {
        if {![file isfile $file] || [file size $file] == 0} {
            error "missing input $file"
        }
    }
    say "timing model check, $corner corner: $model against $database with $source_of_parasitics"
    say "limit: 2% of the flat figure or 2 ps, whichever is larger"
    say "flat timing with the derates of the constraints, which the models carry"

    # MODEL
    set source [open $model]
    set text [read $source]
    close $source
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {\\\n} $text { } text
    set pattern {"[^"]*"|[(){}:;,]|\n|[^\s(){}:;,"]+}
    regsub -all $pattern $text {} rest
    if {[string trim $rest] ne ""} {
        error "$model holds characters outside any token: [string range [string trim $rest] 0 40]"
    }
    set tokens [regexp -all -inline $pattern $text]
    lappend tokens "\}"
    set position 0
    set statements [parse_body]
    if {$position != [llength $tokens]} {
        error "$model has a closing brace too many (token $position)"
    }
    set libraries [groups $statements library]
    if {[llength $libraries] != 1 || [llength $statements] != 1} {
        error "$model does not hold exactly one library group"
    }
    set library [lindex $libraries 0 3]
    if {[attribute $library time_unit] ne "1ps" || [attribute $library capacitive_load_unit] ne {1 fF}} {
        error "$model is not in ps and fF"
    }
    set templates {}
    foreach template [groups $library lu_table_template] {
        dict set templates [lindex $template 2 0] [lindex $template 3]
    }
    set cells [groups $library cell]
    if {[llength $cells] != 1 || [lindex $cells 0 2] ne "bojnurd"} {
        error "$model does not hold exactly the cell bojnurd"
    }
    set cell [lindex $cells 0 3]
    set pins [groups $cell pin]
    foreach bus [groups $cell bus] {
        lappend pins {*}[groups [lindex $bus 3] pin]
    }

    # Constraint arcs are kept as one figure, the larger of rise and fall.
    # Clock-to-output arcs are kept as tables and read at the port's load.
    set model_arcs {}
    set output_tables {}
    set insertion {}
    foreach pin $pins {
        set name [lindex $pin 2 0]
        foreach timing [groups [lindex $pin 3] timing] {
            set body [lindex $timing 3]
            set clock [attribute $body related_pin]
            set type [attribute $body timing_type]
            set tables {}
            foreach kind {rise_constraint fall_constraint cell_rise cell_fall} {
                foreach table [groups $body $kind] {
                    set template [lindex $table 2 0]
                    set values [attribute [lindex $table 3] values]
                    if {[llength $values] != 1} {
                        error "$model: $name $type $kind has a table of [llength $values] rows"
                    }
                    set values [numbers [lindex $values 0] "$name $type $kind"]
                    set index {}
                    if {$template ne "scalar"} {
                        if {![dict exists $templates $template]} {
                            error "$model: $name $type $kind uses the unknown template $template"
                        }
                        set variable [attribute [dict get $templates $template] variable_1]
                        if {$variable ne "total_output_net_capacitance" || [attribute [dict get $templates $template] variable_2] ne ""} {
                            error "$model: $name $type $kind is not a table of load alone"
                        }
                        set index [attribute [lindex $table 3] index_1]
                        if {$index eq ""} {
                            set index [attribute [dict get $templates $template] index_1]
                        }
                        set index [numbers [lindex $index 0] "$name $type $kind index"]
                        if {[llength $index] != [llength $values] || [llength $index] < 2} {
                            error "$model: $name $type $kind has [llength $index] loads and [llength $values] values"
                        }
                    } elseif {[llength $values] != 1} {
                        error "$model: $name $type $kind is scalar with [llength $values] values"
                    }
                    dict set tables $kind [list $index $values]
                }
            }
            if {[dict size $tables] == 0} {
                error "$model: the $type arc of $name has no table"
            }
            if {[dict exists $model_arcs $name "$clock $type"] || [dict exists $output_tables $name "$clock $type"]} {
                error "$model: $name has two $type arcs to $clock"
            }
            if {$type in {min_clock_tree_path max_clock_tree_path}} {
                if {![dict exists $tables cell_rise]} {
                    error "$model: $type of $name has no rise figure"
                }
                dict set insertion $name $type [lindex [dict get $tables cell_rise] 1 0]
            } elseif {[regexp {^(setup|hold)_(rising|falling)$} $type]} {
                set value ""
                foreach kind {rise_constraint fall_constraint} {
                    if {[dict exists $tables $kind]} {
                        set figure [lindex [dict get $tables $kind] 1 0]
                        if {$value eq "" || $figure > $value} {
                            set value $figure
                        }
                    }
                }
                if {$value eq "" || $clock eq ""} {
                    error "$model: the $type arc of $name has no constraint or no related pin"
                }
                dict set model_arcs $name "$clock $type" $value
            } elseif {[regexp {^(rising|falling)_edge$} $type]} {
                if {$clock eq "" || ![dict exists $tables cell_rise] || ![dict exists $tables cell_fall]} {
                    error "$model: the $type arc of $name lacks a related pin or a delay table"
                }
                dict set output_tables $name "$clock $type" [list [dict get $tables cell_rise] [dict get $tables cell_fall]]
            } else {
                error "$model: $name has a $type arc, which this check does not compare"
            }
        }
    }
    set constraint_count 0
    dict for {name arcs} $model_arcs {
        incr constraint_count [dict size $arcs]
    }
    set output_count 0
    dict for {name arcs} $output_tables {
        incr output_count [dict size $arcs]
    }
    say "model: [llength $pins] pins, $constraint_count setup and hold arcs, $output_count clock-to-output arcs"

    # DESIGN
    # One corner in the session, as the model was written
    source $platform/liberty_suppressions.tcl
    foreach vt {L SL} {
        foreach lib [cell_libs $kit_corner $vt] {
            read_liberty $lib
        }
    }
    read_liberty $ram_lib
    read_db $database
    if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
        error "the session's units are not ps and fF"
    }

    # PARASITICS
    set spef_corners {}
    source flow/read_parasitics.tcl

    # CONSTRAINTS
    set model_sdc [file dirname $report_path]/check_timing_model_$suffix.sdc
    set keep_loads 1
    source flow/model_constraints.tcl

    # PORTS
    # scan_clk clocks only in shift mode, and the functional constraints hold
    # scan_en and test_mode at 0, so none of the three is timed here.
    set interfaces {fetch fab_* progress prog_* read rd_* register reg_* scan scan_* resets rst_*}
    set untimed {scan_clk scan_en test_mode}
    set supplies {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend supplies [$bterm getName]
        }
    }
    set clock_ports {}
    set interface_groups {}
    set group_pins {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $supplies} {
            continue
        }
        if {[sta::is_clock_src [sta::get_port_pin $port]]} {
            lappend clock_ports $name
            continue
        }
        if {$name in $untimed} {
            continue
        }
        set interface ""
        dict for {label pattern} $interfaces {
            if {[string match $pattern $name]} {
                set interface $label
                break
            }
        }
        if {$interface eq ""} {
            error "port $name belongs to no interface"
        }
        regsub {\[\d+\]$} $name {} group
        dict set interface_groups $interface $group 1
        dict lappend group_pins $group $name
    }

    # FLAT TIMING
    sta::worst_slack_cmd max
    set flat {}
    set early {}
    set loads {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {$name in $supplies} {
            continue
        }
        dict set loads $name [port_load $port]
        dict for {key figures} [output_arcs $port] {
            dict set flat $name $key [lindex $figures 0]
            dict set early $name $key [lindex $figures 1]
        }
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports || $name in $untimed || $name in $supplies} {
            continue
        }
        dict for {key value} [input_arcs $port] {
            dict set flat $name $key $value
        }
    }

    # MODEL CLOCK-TO-OUTPUT
    dict for {name arcs} $output_tables {
        if {![dict exists $loads $name]} {
            error "$model has a clock-to-output arc on $name, which is no output of the layout"
        }
        dict for {key tables} $arcs {
            set value ""
            foreach table $tables {
                set figure [table_value $table [dict get $loads $name]]
                if {$value eq "" || $figure > $value} {
                    set value $figure
                }
            }
            dict set model_arcs $name $key $value
        }
    }

    # UNTIMED PORTS
    foreach name $untimed {
        if {[dict exists $model_arcs $name] || [dict exists $flat $name]} {
            error "$name is taken as untimed, but has arcs"
        }
    }

    # COMPARISON
    set misses 0
    set failing {}
    set model_only {}
    set hold_gaps {}
    say ""
    say [format "%-16s %-8s %-13s %5s %9s %9s %9s %7s %8s  %s" group clock arc pins model flat worst limit outside "at pin"]
    foreach {interface pattern} $interfaces {
        if {![dict exists $interface_groups $interface]} {
            error "no port of the $interface interface ($pattern) in the layout"
        }
        say $interface
        foreach group [lsort [dict keys [dict get $interface_groups $interface]]] {
            set rows {}
            set arcs 0
            foreach name [dict get $group_pins $group] {
                set keys {}
                foreach arcs_of [list $model_arcs $flat] {
                    if {[dict exists $arcs_of $name]} {
                        lappend keys {*}[dict keys [dict get $arcs_of $name]]
                    }
                }
                foreach key [lsort -unique $keys] {
                    lassign $key clock type
                    if {![dict exists $model_arcs $name $key]} {
                        say "  $name: the flat timing has a $type figure to $clock of [format %.1f [dict get $flat $name $key]] ps, the model no arc"
                        incr misses
                        continue
                    }
                    incr arcs
                    set value [dict get $model_arcs $name $key]
                    if {![dict exists $flat $name $key]} {
                        lappend model_only "$name $key"
                        continue
                    }
                    set figure [dict get $flat $name $key]
                    set difference [expr {$value - $figure}]
                    set limit [expr {max(2.0, 0.02 * abs($figure))}]
                    if {![dict exists $rows $key]} {
                        dict set rows $key [list 0 $value $figure 0.0 $limit $name 0]
                    }
                    lassign [dict get $rows $key] count largest_model largest_flat worst worst_limit worst_pin outside
                    incr count
                    set largest_model [expr {max($largest_model, $value)}]
                    set largest_flat [expr {max($largest_flat, $figure)}]
                    if {abs($difference) > abs($worst)} {
                        set worst $difference
                        set worst_limit $limit
                        set worst_pin $name
                    }
                    if {abs($difference) > $limit} {
                        incr outside
                    }
                    dict set rows $key [list $count $largest_model $largest_flat $worst $worst_limit $worst_pin $outside]
                    if {[dict exists $early $name $key]} {
                        lappend hold_gaps [expr {$value - [dict get $early $name $key]}]
                    }
                }
            }
            if {$arcs == 0} {
                say [format "  %-14s no arcs in the model" $group]
                incr misses
                continue
            }
            dict for {row figures} $rows {
                lassign $row clock type
                lassign $figures count largest_model largest_flat worst worst_limit worst_pin outside
                set result [expr {$outside ? "FAIL" : "PASS"}]
                say [format "  %-14s %-8s %-13s %5d %9.1f %9.1f %+9.1f %7.1f %8d  %-20s %s" \
                    $group $clock $type $count $largest_model $largest_flat $worst $worst_limit $outside $worst_pin $result]
                if {$outside} {
                    incr misses
                    lappend failing [list $worst_pin $row]
                }
            }
        }
    }

    # NOTES
    say ""
    say "The model's arcs count from the block's clock pins, so they include the block's clock insertion, which the top must balance:"
    foreach name [lsort $clock_ports] {
        if {![dict exists $insertion $name min_clock_tree_path] || ![dict exists $insertion $name max_clock_tree_path]} {
            error "$model gives no clock insertion for $name"
        }
        say [format "  %-8s %.1f to %.1f ps from the pin to the registers, in the model" $name [dict get $insertion $name min_clock_tree_path] [dict get $insertion $name max_clock_tree_path]]
    }
    say "Each pin is compared. A row gives the largest model and flat figures of its pins, and the largest difference (model less flat) with its pin and limit."
    say "Outputs are read at the load that the constraints set on each port."
    if {[llength $hold_gaps] > 0} {
        set sorted [lsort -real $hold_gaps]
        say [format "The model has a single clock-to-output per edge, the late one. It lies %.1f to %.1f ps above the flat early arrival, which a top's hold check at the outputs does not see." [lindex $sorted 0] [lindex $sorted end]]
    }
    if {[llength $model_only] > 0} {
        say "[llength $model_only] model arcs have no flat path, since an exception of the constraints removes that check: [join [lrange $model_only 0 3] {, }]"
    }


    if {$misses > 0} {
        error "$misses rows or pins outside the limit or without arcs"
    }
} message]

if {$failed} {
    say "error: $message"
}
finish $failed
