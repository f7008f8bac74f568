# DRIVERS AND LOADS LEFT OUT
# The top times the drivers and loads at its own pins, while
# write_timing_model adds a port's driving cell into every arc behind that
# port, and counts the load already on an output into the arrival that its
# load table then starts from. On a clock port the driving cell shifts every
# arc of the clock, and an output's load was counted twice (16 ps on
# rd_rsp_valid at the slow corner in signoff-2). The model therefore reads a
# copy of the functional constraints without set_driving_cell and set_load.
# The flat timing that checks it keeps the loads (keep_loads set to 1), so
# that the model's tables are read at the load of each port.
if {![info exists keep_loads]} {
    set keep_loads 0
}
set source [open constraints/func.sdc]
set lines [split [read $source] \n]
close $source
set kept {}
set dropped 0
foreach line $lines {
    set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$command eq "set_driving_cell" || ($command eq "set_load" && !$keep_loads)} {
        if {[string index [string trimright $line] end] eq "\\"} {
            error "$command continues on the next line, which this copy cannot filter"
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
