source flow/settings.tcl
set_thread_count $threads

# INPUTS
set corners {slow {SS ss} fast {FF ff}}
if {![info exists ::env(CORNER)] || ![dict exists $corners $::env(CORNER)]} {
    error "CORNER must be one of: [dict keys $corners]"
}
set corner $::env(CORNER)
lassign [dict get $corners $corner] kit_corner suffix
set database $build/final.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
set views $build/views
if {[info exists ::env(VIEWS)]} {
    set views $::env(VIEWS)
}
set spef $views/bojnurd.spef
set parasitics spef
if {[info exists ::env(PARASITICS)]} {
    set parasitics $::env(PARASITICS)
}
set inputs [list $database constraints/func.sdc]
if {$parasitics eq "spef"} {
    lappend inputs $spef
} elseif {$parasitics ne "placement"} {
    error "PARASITICS must be spef or placement"
}
foreach file $inputs {
    if {![file isfile $file]} {
        error "missing input $file"
    }
}
set work [file dirname $views]/views_work
file mkdir $views $work

# LIBRARIES
# One corner per session. With both corners loaded, the fast model takes the
# slow corner's delays.
source $platform/liberty_suppressions.tcl
foreach vt {L SL} {
    foreach lib [cell_libs $kit_corner $vt] {
        read_liberty $lib
    }
}
read_liberty $ram_lib
read_db $database
set block [ord::get_db_block]

# PARASITICS
set spef_corners {}
source flow/read_parasitics.tcl

# CONSTRAINTS
set model_sdc $work/timing_model_$suffix.sdc
source flow/model_constraints.tcl

# MODEL
set library bojnurd_$suffix
set model $views/bojnurd_$suffix.lib
file delete $model
write_timing_model -library_name $library -cell_name bojnurd $work/$library.lib
set source [open $work/$library.lib]
set text [read $source]
close $source

# ON-CHIP VARIATION
# write_timing_model sets the constraints' derates aside, and a derate that the
# top puts on the model scales each arc as a whole, not the data and clock
# paths inside the block. Each setup, hold and clock-to-output arc therefore
# gets the difference between the flat timing with the derates and without
# them, found by the same path search as the model check. An output's
# difference is taken at no load and at the constraints' load, and runs in a
# straight line along the load axis of its tables.

# The constraint and delay tables of every setup, hold and clock-to-output
# arc, as {line pin "clock type" kind index values}
proc arc_tables {lines} {
    set tables {}
    set pin ""
    set clock ""
    set type ""
    set kind ""
    set template ""
    set index {}
    set seen {}
    set number -1
    foreach line $lines {
        incr number
        set where "line [expr {$number + 1}] of the written model"
        if {[regexp {^\s*pin\(} $line] && ![regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
            error "$where opens a pin that this step does not read"
        }
        if {[regexp {^\s*timing\(\) \{$} $line]} {
            set clock ""
            set type ""
        }
        regexp {^\s*related_pin : "([^"]+)";$} $line -> clock
        regexp {^\s*timing_type : (\w+);$} $line -> type
        if {[regexp {^\s*(\w+)\((\w*)\) \{$} $line -> kind template]} {
            set index {}
        }
        if {[regexp {^\s*index_1\("([^"]*)"\);$} $line -> points]} {
            set index [split [string map {" " ""} $points] ,]
        }
        if {![regexp {^\s*values\(} $line] || $kind ni {rise_constraint fall_constraint cell_rise cell_fall}
            || $type in {min_clock_tree_path max_clock_tree_path}} {
            continue
        }
        if {$clock eq "" || ![regexp {^(setup|hold)_(rising|falling)$|^(rising|falling)_edge$} $type]} {
            error "$where is a $kind table of a '$type' arc of $pin, which this step cannot adjust"
        }
        if {![regexp {^\s*values\("([^"]*)"\);$} $line -> numbers]} {
            error "$where does not hold its table on one line"
        }
        set values [split [string map {" " ""} $numbers] ,]
        if {$template ne "scalar" && [llength $index] != [llength $values]} {
            error "$where has [llength $values] values on [llength $index] loads"
        }
        if {[dict exists $seen "$pin $clock $type $kind"]} {
            error "$where is a second $kind table of the $type arc of $pin to $clock"
        }
        dict set seen "$pin $clock $type $kind" 1
        lappend tables [list $number $pin "$clock $type" $kind $index $values]
    }
    return $tables
}

# Late clock-to-output of each output, by pin and "clock type"
proc late_outputs {ports} {
    sta::worst_slack_cmd max
    set figures {}
    foreach port $ports {
        dict for {key arrivals} [output_arcs $port] {
            dict set figures [get_full_name $port] $key [lindex $arrivals 0]
        }
    }
    return $figures
}

# Setup and hold of each input, by pin and "clock type"
proc input_checks {ports} {
    set figures {}
    foreach port $ports {
        dict for {key value} [input_arcs $port] {
            dict set figures [get_full_name $port] $key $value
        }
    }
    return $figures
}

# Pins and arcs of a flat timing, sorted
proc arc_list {figures} {
    set list {}
    dict for {pin arcs} $figures {
        foreach key [dict keys $arcs] {
            lappend list [list $pin $key]
        }
    }
    return [lsort $list]
}

# Model arcs
set lines [split $text \n]
set tables [arc_tables $lines]
set model_arcs {}
foreach table $tables {
    lassign $table number pin key kind index values
    set largest [tcl::mathfunc::max {*}$values]
    if {![dict exists $model_arcs $pin $key] || $largest > [dict get $model_arcs $pin $key]} {
        dict set model_arcs $pin $key $largest
    }
}

# Data ports
set data_inputs {}
set data_outputs {}
set port_of {}
foreach {direction ports} [list data_inputs [all_inputs] data_outputs [all_outputs]] {
    foreach port $ports {
        set name [get_full_name $port]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "port $name is not in $database"
        }
        if {[$bterm getSigType] ni {POWER GROUND} && ![sta::is_clock_src [sta::get_port_pin $port]]} {
            lappend $direction $port
            dict set port_of $name $port
        }
    }
}

# Flat timing with the derates, then without
set unloaded [late_outputs $data_outputs]
foreach command $dropped_loads {
    eval $command
}
set loads {}
foreach port $data_outputs {
    dict set loads [get_full_name $port] [port_load $port]
}
set loaded [late_outputs $data_outputs]
set checks [input_checks $data_inputs]
unset_timing_derate
set nominal_loaded [late_outputs $data_outputs]
set nominal_checks [input_checks $data_inputs]
set_load 0 $data_outputs
set nominal_unloaded [late_outputs $data_outputs]
if {[llength [lsort -unique [lmap figures [list $loaded $unloaded $nominal_loaded $nominal_unloaded] {arc_list $figures}]]] != 1
    || [arc_list $checks] ne [arc_list $nominal_checks]} {
    error "the flat timing finds different arcs with and without the derates or loads"
}

# Differences, as {at no load, slope, constraints' load}
set additions {}
dict for {pin arcs} $loaded {
    dict for {key late} $arcs {
        set at_load [expr {$late - [dict get $nominal_loaded $pin $key]}]
        set at_zero [expr {[dict get $unloaded $pin $key] - [dict get $nominal_unloaded $pin $key]}]
        set load [dict get $loads $pin]
        set slope [expr {$load > 0 ? ($at_load - $at_zero) / $load : 0.0}]
        dict set additions $pin $key [list $at_zero $slope $load]
    }
}
dict for {pin arcs} $checks {
    dict for {key value} $arcs {
        dict set additions $pin $key [list [expr {$value - [dict get $nominal_checks $pin $key]}] 0.0 0.0]
    }
}
set unmatched {}
set exempt {}
foreach {pin key} [concat {*}[arc_list $additions]] {
    if {![dict exists $model_arcs $pin $key]} {
        lappend unmatched "$pin $key"
    }
}
foreach {pin key} [concat {*}[arc_list $model_arcs]] {
    if {![dict exists $additions $pin $key]} {
        dict lappend exempt $pin $key
    }
}
if {[llength $unmatched] > 0} {
    error "$work/$library.lib lacks [llength $unmatched] arcs of the flat timing: [lrange $unmatched 0 9]"
}

# An exception from a clock never matches the unclocked launch from which
# write_timing_model times an input, so its arc can have no flat path under
# the constraints. Such arcs are timed again with those exceptions reset,
# without loads as in the model, and must match the model before they take
# the difference.
if {[dict size $exempt] > 0} {
    unset_path_exceptions -from [all_clocks]
    set ports [lmap pin [dict keys $exempt] {dict get $port_of $pin}]
    set nominal_exempt [input_checks $ports]
    foreach command $derates {
        eval $command
    }
    set exempt_checks [input_checks $ports]
    set timed_again {}
    dict for {pin keys} $exempt {
        foreach key $keys {
            if {![dict exists $nominal_exempt $pin $key] || ![dict exists $exempt_checks $pin $key]} {
                error "the $key arc of $pin has no flat path, even with the exceptions from clocks reset"
            }
            set nominal [dict get $nominal_exempt $pin $key]
            set value [dict get $model_arcs $pin $key]
            if {abs($value - $nominal) > max(2.0, 0.02 * abs($nominal))} {
                error [format "the %s arc of %s is %.1f ps in the model and %.1f ps in the flat timing with the exceptions from clocks reset" $key $pin $value $nominal]
            }
            dict set additions $pin $key [list [expr {[dict get $exempt_checks $pin $key] - $nominal}] 0.0 0.0]
            lappend timed_again "$pin $key"
        }
    }
    puts "[llength $timed_again] arcs timed with the exceptions from clocks reset: [join [lrange $timed_again 0 3] {, }]"
}

# Tables
foreach table $tables {
    lassign $table number pin key kind index values
    lassign [dict get $additions $pin $key] at_zero slope load
    if {[llength $index] == 0} {
        set values [lmap value $values {expr {$value + $at_zero + $slope * $load}}]
    } else {
        set values [lmap value $values point $index {expr {$value + $at_zero + $slope * $point}}]
    }
    set numbers [join [lmap value $values {format %.5f $value}] ,]
    lset lines $number [regsub {values\("[^"]*"\)} [lindex $lines $number] "values(\"$numbers\")"]
}
set text [join $lines \n]
set largest {}
dict for {pin arcs} $additions {
    dict for {key addition} $arcs {
        lassign $addition at_zero slope load
        set figure [expr {$at_zero + $slope * $load}]
        set group [expr {[string match *_edge [lindex $key 1]] ? "clock-to-output" : "setup and hold"}]
        if {![dict exists $largest $group] || $figure > [lindex [dict get $largest $group] 0]} {
            dict set largest $group [list $figure $pin $key]
        }
    }
}
if {[tcl::mathfunc::max 0 {*}[lmap figures [dict values $largest] {lindex $figures 0}]] <= 0} {
    error "the constraints' derates change no arc of the model"
}
dict for {group figures} $largest {
    lassign $figures figure pin key
    puts [format "OCV added to %s arcs: up to %.1f ps, on %s %s at the constraints' load" $group $figure $pin $key]
}

# SUPPLY PINS
# write_timing_model lists the supply ports as plain input pins. They become
# pg_pins at the corner's voltage, as in the kit's Liberty.
if {![regexp {\n(\s*nom_voltage\s*:\s*([0-9.]+);)} $text -> voltage_line voltage]} {
    error "no nom_voltage in $work/$library.lib"
}
set maps {}
set supplies {}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    lappend supplies $name
    if {$type eq "POWER"} {
        set level $voltage
        set pg_type primary_power
    } else {
        set level 0
        set pg_type primary_ground
    }
    append maps "\n  voltage_map ($name, $level);"
    set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set replacement "\n\\1pg_pin(\"$name\") {\n\\1  pg_type : $pg_type;\n\\1  voltage_name : \"$name\";\n\\1}"
    if {[regsub $pattern $text $replacement text] != 1} {
        error "supply $name is not a plain pin in $work/$library.lib"
    }
}
if {[llength $supplies] == 0} {
    error "no supply ports in $database"
}
set text [string map [list $voltage_line "$voltage_line$maps"] $text]
set sink [open $model w]
puts $sink "/* Written by make timing-models (flow/timing_model.tcl) */"
puts -nonewline $sink $text
close $sink

# CHECK
if {![regexp {\n\s*cell \("bojnurd"\) \{} $text]} {
    error "$model has no cell bojnurd"
}
set directions {}
foreach {-> name direction} [regexp -all -inline {\n\s*pin\("([^"]+)"\) \{\s*direction : (\w+);} $text] {
    dict set directions $name $direction
}
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $supplies} {
        continue
    }
    incr ports
    set expected [string tolower [$bterm getIoType]]
    if {![dict exists $directions $name]} {
        error "$model has no pin $name"
    }
    if {[dict get $directions $name] ne $expected} {
        error "$model gives $name as [dict get $directions $name], the layout as $expected"
    }
}
if {[dict size $directions] != $ports} {
    error "$model has [dict size $directions] pins, the layout $ports signal ports"
}
set arcs {}
foreach {-> clock type} [regexp -all -inline {related_pin : "([^"]+)";\s*timing_type : (\w+);} $text] {
    dict incr arcs "$clock $type"
}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    foreach type {setup_rising hold_rising rising_edge} {
        if {![dict exists $arcs "$clock $type"]} {
            error "$model has no $type arc to $clock"
        }
    }
}

# The model must read back
read_liberty $model
puts "MODEL $model: cell bojnurd, $ports signal pins, supplies [join $supplies {, }] at $voltage V"
foreach key [lsort [dict keys $arcs]] {
    puts "  [format %-24s $key] [dict get $arcs $key]"
}
