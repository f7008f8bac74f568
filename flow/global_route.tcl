source flow/settings.tcl
set checkpoint $build/cts.odb
source flow/read_design.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CAPACITY
# M2 carries the followpin rails and most pin access, so the global router
# leaves it more room than the upper layers, to keep detailed routing short.
set route_adjustment {M2 0.45 M3 0.30 M4 0.20 M5 0.20 M6 0.20 M7 0.20}
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
# Pin access is left to the detailed router, which computes it again anyway.
global_route -congestion_iterations 50 \
    -congestion_report_file $build/congestion.rpt

# REPAIR
# Slew and capacitance on the routed estimate first, then setup at both
# corners. Clock cells stay where the tree stage put them. Each repair is
# followed by a whole new route, which takes about two minutes.
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            $inst setPlacementStatus FIRM
        }
    }
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design
detailed_placement
global_route -congestion_iterations 50 \
    -congestion_report_file $build/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
detailed_placement
global_route -congestion_iterations 50 \
    -congestion_report_file $build/congestion_repair_timing.rpt
check_placement -verbose

# Hold is left to the ECO on the extracted routed database. Here each hold
# buffer made the global router update its routes, and the clock tree's
# several thousand hold endpoints would have taken hours.

# REPORT
estimate_parasitics -global_routing
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

global_connect
write_db $build/global_route.odb
