source flow/settings.tcl
set database $::env(DATABASE)
if {![file exists $database]} {
    puts "FINAL FAIL: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set failures {}
set slvt_limit 0.25

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# CELLS
# Fill and taps are left out of both counts, as the specification counts
# placed logic cells.
set cells 0
set slvt 0
set fill 0
set cell_area 0.0
set macro_area 0.0
set spares 0
set spare_area 0.0
set spare_types {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match FILLER* [$master getName]]} {
        incr fill
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match $spare_prefix* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + $area}]
        dict incr spare_types [$master getName]
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "FINAL FAIL: no placed cells in $database"
    exit 1
}
if {$fill == 0} {
    lappend failures "no fill cells: the database is not the finished layout"
}

# UTILIZATION OF THE L
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_left [expr {$notch_x * [microns [$die dx]]}]
set notch_bottom [expr {$notch_y * [microns [$die dy]]}]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set l_area [expr {([microns [$core dx]]) * ([microns [$core dy]])
    - ($core_right - $notch_left) * ($core_top - $notch_bottom)}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]
puts [format "FINAL utilization of the L %.3f (cells %.0f um2, SRAMs %.0f um2, L %.0f um2)" \
    $utilization $cell_area $macro_area $l_area]

# Without the spare cells, and the spares by type
set bare [expr {($cell_area - $spare_area + $macro_area) / $l_area}]
puts [format "FINAL placed cells %d with spares, %d without; utilization %.3f with spares, %.3f without" \
    $cells [expr {$cells - $spares}] $utilization $bare]
puts [format "FINAL spare cells %d (%.2f%% of placed cells, %.1f um2)" $spares [expr {100.0 * $spares / $cells}] $spare_area]
dict for {name count} $spare_types {
    puts [format "  spare %-24s %5d" $name $count]
}
if {$spares == 0} {
    lappend failures "no spare cells"
}

# SLVT SHARE
set share [expr {double($slvt) / $cells}]
puts [format "FINAL SLVT cells %d of %d (%.1f%%, limit %.0f%%)" $slvt $cells [expr {100.0 * $share}] [expr {100.0 * $slvt_limit}]]
if {$share > $slvt_limit} {
    lappend failures [format "SLVT share %.1f%% is over %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $slvt_limit}]]
}

foreach failure $failures {
    puts "  $failure"
}
if {[llength $failures] > 0} {
    puts "FINAL FAIL: [llength $failures] problems"
    exit 1
}
puts "FINAL PASS"
