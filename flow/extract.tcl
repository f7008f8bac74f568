source flow/settings.tcl
set_thread_count $threads

# INPUTS
set database $build/final.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
set views $build/views
if {[info exists ::env(VIEWS)]} {
    set views $::env(VIEWS)
}
set rules $platform/rcx_patterns.rules
foreach file [list $database $rules] {
    if {![file isfile $file]} {
        error "missing input $file"
    }
}
file mkdir $views
read_db $database
set block [ord::get_db_block]

# EXTRACTION
# Extraction drops the router's patches from the database in memory, so this
# session never writes the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef $views/bojnurd.spef
file delete $spef
write_spef $spef

# CHECK
# Every routed signal net must have its own parasitic network.
if {![file isfile $spef]} {
    error "no SPEF written"
}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    incr routed
}
if {$routed == 0} {
    error "$database has no routed signal nets"
}
set source [open $spef]
set design ""
set networks 0
while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr networks
    } elseif {$design eq ""} {
        regexp {^\*DESIGN\s+"([^"]+)"} $line -> design
    }
}
close $source
if {$design ne "bojnurd"} {
    error "$spef names design '$design'"
}
if {$networks < $routed} {
    error "$spef has $networks nets, the database $routed routed signal nets"
}
puts "SPEF $spef: $networks nets for $routed routed signal nets"
