# DRIVERS AND LOADS LEFT OUT
# The top times the drivers and loads at its own pins, while
# write_timing_model adds a port's driving cell into every arc behind that
# port, and counts the load already on an output into the arrival that its
# load table then starts from. On a clock port the driving cell shifts every
# arc of the clock, and an output's load was counted twice (16 ps on
# rd_rsp_valid at the slow corner in signoff-2). The model therefore reads a
# copy of the functional constraints without set_driving_cell and set_load.
# The flat timing that checks it keeps the loads (keep_loads set to 1), so
# that the model's tables are read at the load of each port. The loads left
# out and the derates are also kept as commands, for measuring the block's
# OCV at those loads.
if {![info exists keep_loads]} {
    set keep_loads 0
}
set source [open constraints/func.sdc]
set lines [split [read $source] \n]
close $source
set kept {}
set dropped 0
set dropped_loads {}
set derates {}
foreach line $lines {
    set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$command in {set_driving_cell set_load set_timing_derate} && [string index [string trimright $line] end] eq "\\"} {
        error "$command continues on the next line, which this copy cannot filter"
    }
    if {$command eq "set_timing_derate"} {
        lappend derates $line
    }
    if {$command eq "set_driving_cell" || ($command eq "set_load" && !$keep_loads)} {
        if {$command eq "set_load"} {
            lappend dropped_loads $line
        }
        incr dropped
        continue
    }
    lappend kept $line
}
file mkdir [file dirname $model_sdc]
set sink [open $model_sdc w]
puts -nonewline $sink [join $kept \n]
close $sink
set ::clock_tree_built 1
read_sdc $model_sdc

# No driving cell, and no load unless kept, may be left, whatever the
# constraints sourced
set written [file rootname $model_sdc]_read.sdc
write_sdc -no_timestamp $written
set source [open $written]
set text [read $source]
close $source
if {[regexp {(?n)^set_driving_cell\s.*$} $text line]} {
    error "driving cell left in the model's constraints: $line"
}
if {!$keep_loads && [regexp {(?n)^set_load\s.*$} $text line]} {
    error "load left in the model's constraints: $line"
}
puts "constraints: $dropped set_driving_cell and set_load commands left out of $model_sdc"

# FLAT ARCS
# Shared by the model's OCV step and the model check

# A time of the timer in ps, which must be a finite figure
proc ps {seconds what} {
    set value [sta::time_sta_ui $seconds]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no figure for $what: '$value'"
    }
    return $value
}

# The latest and the earliest arrival at an output from each clock edge,
# counted from that edge at the clock pin, as {late early} by "clock type"
proc output_arcs {port} {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set arcs {}
    foreach transition {rise fall} {
        foreach side {max min} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } $tag -> clock edge]} {
                    error "arrival at $name not understood: $tag"
                }
                set clock_object [sta::find_clock $clock]
                if {$clock_object eq "NULL"} {
                    error "$name has an arrival from no clock: $tag"
                }
                set edge_name [expr {$edge eq "^" ? "rise" : "fall"}]
                set key "$clock [expr {$edge eq "^" ? "rising_edge" : "falling_edge"}]"
                set value [expr {[ps [$path arrival] "arrival at $name"] - [ps [$clock_object time $edge_name] "$clock edge"]}]
                if {![dict exists $arcs $key]} {
                    dict set arcs $key [list "" ""]
                }
                lassign [dict get $arcs $key] late early
                if {$side eq "max" && ($late eq "" || $value > $late)} {
                    set late $value
                } elseif {$side eq "min" && ($early eq "" || $value < $early)} {
                    set early $value
                }
                dict set arcs $key [list $late $early]
            }
            $paths finish
        }
    }
    dict for {key figures} $arcs {
        if {"" in $figures} {
            error "$name has no early or no late arrival from [lindex $key 0]"
        }
    }
    return $arcs
}

# Setup and hold of an input by "clock type", as write_timing_model counts
# them: for setup the data delay from the
# pin, less the capture clock's insertion, plus the register's setup time,
# and for hold the reverse. The worst path to each capture clock gives the
# largest figure. A path to an output port gives a combinational delay.
proc input_arcs {port} {
    set name [get_full_name $port]
    set arcs {}
    foreach path_end [find_timing_paths -from $port -path_delay min_max -group_path_count 5 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} {
            continue
        }
        set path [$path_end path]
        set data [expr {[ps [$path arrival] "arrival from $name"] - [ps [[$path start_path] arrival] "$name"]}]
        if {[$path_end is_output_delay]} {
            set key "[get_full_name [$path_end pin]] combinational"
            set value $data
        } else {
            set clock [get_name [$path_end target_clk]]
            set edge [[$path_end target_clk_edge] transition]
            if {$edge in {^ rise}} {
                set edge rising
            } elseif {$edge in {v fall}} {
                set edge falling
            } else {
                error "capture edge '$edge' from $name not understood"
            }
            set insertion [ps [$path_end target_clk_delay] "clock insertion from $name"]
            set check [ps [$path_end margin] "check at [get_full_name [$path_end pin]]"]
            set side [$path_end min_max]
            if {$side eq "max"} {
                set key "$clock setup_$edge"
                set value [expr {$data - $insertion + $check}]
            } elseif {$side eq "min"} {
                set key "$clock hold_$edge"
                set value [expr {$insertion - $data + $check}]
            } else {
                error "path end from $name is neither min nor max: $side"
            }
        }
        if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
            dict set arcs $key $value
        }
    }
    return $arcs
}

# External load on an output, pin and wire
proc port_load {port} {
    return [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]] + [sta::capacitance_sta_ui [sta::port_ext_wire_cap $port max]]}]
}
