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

# SUPPLY PINS
# write_timing_model lists the supply ports as plain input pins. They become
# pg_pins at the corner's voltage, as in the kit's Liberty.
set source [open $work/$library.lib]
set text [read $source]
close $source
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
