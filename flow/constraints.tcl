source flow/settings.tcl

# INPUTS
set modes {func shift}
if {![info exists ::env(MODE)] || $::env(MODE) ni $modes} {
    error "MODE must be one of: $modes"
}
set mode $::env(MODE)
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
set inputs [list $database constraints/$mode.sdc]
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
file mkdir $views

# DESIGN
# Both corners are loaded, so that each port budget is referred to the
# register nearest the mean clock arrival at both.
set checkpoint $database
source flow/read_design.tcl

# PARASITICS
set spef_corners {slow fast}
source flow/read_parasitics.tcl

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set output $views/bojnurd_$mode.sdc
file delete $output
write_sdc -no_timestamp $output

# UNITS
# write_sdc gives bare numbers in the session's units, so the file states
# them. A reader with other library units then gets a warning.
set units "set_units -time [sta::unit_scale_abbrev_suffix time] -capacitance [sta::unit_scale_abbrev_suffix capacitance]"
set source [open $output]
set text [read $source]
close $source
if {[regsub {(?n)^current_design bojnurd$} $text "&\n$units" text] != 1} {
    error "$output has no current_design line"
}
set sink [open $output w]
puts $sink "# Written by make view-constraints (flow/constraints.tcl)"
puts -nonewline $sink $text
close $sink

# CHECK
if {[regexp {(?n)^\s*source\s.*$} $text line]} {
    error "$output still sources a file: $line"
}
set created [regexp -all -inline {(?n)^create_clock .*-name (\S+)} $text]
set clocks [lsort [lmap {-> name} $created {set name}]]
set expected [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne $expected} {
    error "$output creates clocks {$clocks}, the session has {$expected}"
}
set counts {}
foreach command {create_clock set_case_analysis set_input_delay set_output_delay set_max_delay set_false_path set_driving_cell set_load set_timing_derate} {
    dict set counts $command [regexp -all -line "^$command\[\\s\\\\\]" $text]
}
if {[dict get $counts set_input_delay] == 0 || [dict get $counts set_output_delay] == 0} {
    error "$output has no port delays"
}
puts "SDC $output: clocks [join $clocks {, }]"
dict for {command count} $counts {
    puts "  [format %-20s $command] $count"
}
