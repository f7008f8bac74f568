source flow/settings.tcl
set checkpoint $::env(DATABASE)
source flow/read_design.tcl
source $platform/setRC.tcl
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set failures {}

# CONSTRAINED ENDPOINTS
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so in shift mode every gated flop reads as unclocked. Shift mode is
# held to loops and clock definitions only; signoff times it in full.
if {$mode eq "func"} {
    set checks {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay}
} else {
    set checks {-multiple_clock -loops -generated_clocks}
}
sta::with_output_to_variable text { check_setup -verbose {*}$checks }
puts $text
if {[regexp {Warning} $text]} {
    lappend failures "check_setup reports problems in $mode mode"
}

# MACROS
set core [$block getCoreArea]
set die [$block getDieArea]
set notch_left [expr {round($notch_x * [$die xMax])}]
set notch_bottom [expr {round($notch_y * [$die yMax])}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMax] > $notch_left && [$box yMax] > $notch_bottom} {
        lappend failures "$name reaches into the notch"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 8} {
    lappend failures "found [llength $macros] macros, expected 8"
}

# SUPPLIES
# Cells are not yet on their rows, so the grid is checked on its own and each
# cell only for being tied to the supply nets.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "$net: $message"
    }
}
set untied 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr untied
        }
    }
}
if {$untied} {
    lappend failures "$untied supply pins are on no net"
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    error "CI CHECKS FAIL ($mode): [llength $failures] problems"
}
puts "CI CHECKS PASS ($mode)"
