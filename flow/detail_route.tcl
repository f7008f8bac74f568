source flow/settings.tcl
set checkpoint $build/global_route.odb
source flow/read_design.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ROUTE
detailed_route \
    -output_drc $build/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# CHECK
# The technology LEF has no antenna rules, so antennas are neither checked nor
# repaired.
if {![design_is_routed]} {
    error "unrouted nets remain"
}
set markers 0
if {[file exists $build/route_drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type} [read [open $build/route_drc.rpt]]]]
}
puts "router violations: $markers"
report_design_area

write_db $build/route.odb
