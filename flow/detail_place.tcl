source flow/settings.tcl
set checkpoint $build/scan.odb
source flow/read_design.tcl
source $platform/setRC.tcl
read_sdc constraints/func.sdc
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# PORT BUFFERS
# Each switching port drives or is driven by one buffer of its own, so that
# the pins see a single known cell. This comes after scan stitching, which
# connects the scan ports. buffer_ports leaves out the test controls, which
# the constraints hold by case analysis, so they get theirs one by one.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# REPAIR
# Slew, capacitance and fanout first, then setup at both corners with ideal
# clocks. Vt swaps may use SLVT; its share is reported below.
# The test controls are constant in both modes, so repair would pass over
# their nets, which still switch on the tester. Their case analysis is lifted
# for this repair only.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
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
