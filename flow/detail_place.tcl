source flow/settings.tcl
set checkpoint $build/scan.odb
source flow/read_design.tcl
source $platform/setRC.tcl
read_sdc constraints/func.sdc
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# REPAIR
# Slew, capacitance and fanout first, then setup at both corners with ideal
# clocks. Vt swaps may use SLVT; its share is reported below.
repair_design
repair_timing -setup -repair_tns 100

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORT
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout} -digits 1
report_design_area

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

global_connect
write_db $build/place.odb
