source flow/settings.tcl
set checkpoint $build/pdn.odb
source flow/read_design.tcl
source $platform/setRC.tcl
read_sdc constraints/func.sdc
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $build/global_place.odb
