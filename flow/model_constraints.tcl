# DRIVING CELLS LEFT OUT
# The top times the drivers at its own pins, while write_timing_model adds a
# port's driving cell into every arc behind that port. On a clock port that
# shifts every arc of the clock. The model, and the flat timing it is checked
# against, therefore read a copy of the functional constraints without
# set_driving_cell.
set source [open constraints/func.sdc]
set lines [split [read $source] \n]
close $source
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} {
            error "set_driving_cell continues on the next line, which this copy cannot filter"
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

# No driving cell may be left, whatever the constraints sourced
set written [file rootname $model_sdc]_read.sdc
write_sdc -no_timestamp $written
set source [open $written]
set text [read $source]
close $source
if {[regexp {(?n)^set_driving_cell\s.*$} $text line]} {
    error "driving cell left in the model's constraints: $line"
}
puts "constraints: $dropped set_driving_cell commands left out of $model_sdc"
