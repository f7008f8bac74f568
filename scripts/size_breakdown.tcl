source flow/settings.tcl

proc fail {message} {
    puts "SIZE FAIL: $message"
    exit 1
}

proc area_of {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# CLASSES
# First match wins. Names come from the flow: clock cells from the clock tree
# stage and CTS, hold and repair buffers from the resizer, port buffers from
# the placement stage, and unnamed cells from synthesis.
proc cell_class {name master} {
    set cell [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        return sram
    }
    if {$type in {CORE_WELLTAP CORE_SPACER}} {
        return left_out
    }
    if {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $cell]} {
        return ties
    }
    if {[string match ICG* $cell] || [regexp {^(clkbuf|clkload|clock_)} $name]
        || [regexp {^[a-z]+_clock_mux\.} $name]} {
        return clock
    }
    if {[regexp {^(DFF|SDF)} $cell]} {
        return flops
    }
    if {[regexp {^hold\d+$} $name]} {
        return hold
    }
    if {[regexp {^(place|wire|load_slew|rebuffer|split|clone)\d+$} $name]} {
        return repair
    }
    if {[regexp {^(input|output)\d+$} $name] || [regexp {^(scan_en|test_mode)_buffer\d*$} $name]} {
        return ports
    }
    if {[regexp {^_\d+_$} $name]} {
        if {[string match BUF* $cell]} {
            return synthesis_buffers
        }
        return logic
    }
    return ""
}

# UNITS
# A cell's unit is the first part of its name. Registers on a unit's output
# port take the name of the top-level wire instead, so those wires are listed
# with the unit that drives them, after the wrappers at the top.
set units {
    projection projection crossbar crossbar banks banks scoreboard scoreboard
    fetch_core fetch_core fetch_fabric fetch_fabric scale_table scale_table
    readout readout configuration configuration register_port register_port
}
set wire_units {
    *_reset_sync synchronizers *_reset_n synchronizers access_request_sync synchronizers access_request synchronizers
    gate_* clocking *_clock_mux clocking
    beat fetch_fabric fab_req_addr fetch_fabric fab_alive fetch_fabric
    credit_return crossbar
    request_ready scoreboard op_* scoreboard
    entry_* scale_table
    rd_rsp_* readout
    active_* configuration access_ack configuration access_rdata configuration
    access_* register_port reg_ack_register register_port reg_rdata_register register_port
}
set unit_order {
    projection crossbar banks scoreboard fetch_core fetch_fabric scale_table readout configuration
    register_port clocking synchronizers
}

proc unit_of {name} {
    if {![regexp {^([A-Za-z][A-Za-z0-9_]*)} [string map {\\ {}} $name] -> root]} {
        return ""
    }
    if {[dict exists $::units $root]} {
        return [dict get $::units $root]
    }
    foreach {pattern unit} $::wire_units {
        if {[string match $pattern $root]} {
            return $unit
        }
    }
    return ""
}

# DESIGN
# A netlist (.v) is read with the kit's abstracts, anything else as a database.
if {![info exists ::env(DATABASE)] || $::env(DATABASE) eq ""} {
    fail "DATABASE is not set"
}
set database $::env(DATABASE)
if {![file readable $database]} {
    fail "cannot read $database"
}
if {[file extension $database] eq ".v"} {
    if {[catch {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs [list $ram_lef]] {
            read_lef $lef
        }
        read_verilog $database
        link_design bojnurd
    } message]} {
        fail "cannot read netlist $database: $message"
    }
} elseif {[catch {read_db $database} message]} {
    fail "cannot read database $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    fail "no design in $database"
}

# CLASSIFY
set unclassified {}
set cells {}
set left_out 0
set srams 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set class [cell_class $name $master]
    if {$class eq ""} {
        lappend unclassified "$name ([$master getName])"
        continue
    }
    if {$class eq "left_out"} {
        incr left_out
        continue
    }
    if {$class eq "sram"} {
        incr srams
    }
    lappend cells $inst
    set class_of($inst) $class
    set unit_name($inst) [unit_of $name]
    set area($inst) [area_of $master]
}
if {[llength $unclassified] > 0} {
    fail "[llength $unclassified] cells in no class, among them [lrange $unclassified 0 4]"
}
if {[llength $cells] == $srams} {
    fail "no standard cells in $database"
}

# LOGIC BY CONE
# Synthesis leaves most logic and a few registers without a name. Each such
# cell is counted with the unit of the nearest named cell that it feeds,
# traced back from the named cells' inputs, level by level, through logic and
# buffers. A register is traced from D only, since SI follows the scan chain
# across units. A cell that feeds two units at one depth goes to the first found.
set traced_classes {logic synthesis_buffers hold repair}
set frontier {}
foreach inst $cells {
    if {$unit_name($inst) ne ""} {
        set via($inst) $unit_name($inst)
        lappend frontier $inst
    }
}
set attributed 0
while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
        set unit $via($inst)
        set register [expr {$class_of($inst) eq "flops"}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {$register && [[$iterm getMTerm] getName] ne "D"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || $driver eq ""} {
                continue
            }
            set source [$driver getInst]
            if {[info exists via($source)] || ![info exists class_of($source)]} {
                continue
            }
            set class $class_of($source)
            if {!($class in $traced_classes || ($class eq "flops" && $unit_name($source) eq ""))} {
                continue
            }
            set via($source) $unit
            if {$unit_name($source) eq "" && $class in {logic flops synthesis_buffers}} {
                set unit_name($source) $unit
                incr attributed
            }
            lappend next $source
        }
    }
    set frontier $next
}

# COUNT
# Named and traced unit cells go to their unit. Every other cell is counted
# by class only.
set class_order {flops logic synthesis_buffers clock ties hold repair ports}
set class_titles {
    flops "flops" logic "logic" synthesis_buffers "synthesis buffers" clock "clock tree"
    ties "ties" hold "hold buffers" repair "repair buffers" ports "port buffers"
}
proc add_area {name key value} {
    upvar $name areas
    if {![dict exists $areas $key]} {
        dict set areas $key 0.0
    }
    dict set areas $key [expr {[dict get $areas $key] + $value}]
}

set counts {}
set areas {}
set class_counts {}
set class_areas {}
set total_cells 0
set total_area 0.0
foreach inst $cells {
    set class $class_of($inst)
    if {$class eq "sram"} {
        continue
    }
    set unit $unit_name($inst)
    set row [expr {$unit eq "" ? "no unit: [dict get $class_titles $class]" : $unit}]
    dict incr counts $row,$class
    dict incr counts $row,all
    add_area areas $row $area($inst)
    dict incr class_counts $class
    add_area class_areas $class $area($inst)
    incr total_cells
    set total_area [expr {$total_area + $area($inst)}]
}

proc count {row class} {
    if {[dict exists $::counts $row,$class]} {
        return [dict get $::counts $row,$class]
    }
    return 0
}

# REPORT
puts "SIZE $database"
puts [format "SIZE %d standard cells, %.1f um2, and %d SRAMs; %d taps and fillers left out; %d unnamed cells traced to a unit" \
    $total_cells $total_area $srams $left_out $attributed]
puts ""
puts [format "%-32s %8s %8s %8s %8s %10s" unit flops logic other cells area_um2]
set listed {}
foreach unit $unit_order {
    if {![dict exists $counts $unit,all]} {
        continue
    }
    set other [expr {[count $unit all] - [count $unit flops] - [count $unit logic]}]
    puts [format "%-32s %8d %8d %8d %8d %10.1f" $unit [count $unit flops] [count $unit logic] $other \
        [count $unit all] [dict get $areas $unit]]
    lappend listed $unit
}
foreach class $class_order {
    set row "no unit: [dict get $class_titles $class]"
    if {[dict exists $counts $row,all]} {
        puts [format "%-32s %8s %8s %8s %8d %10.1f" $row "" "" "" [count $row all] [dict get $areas $row]]
        lappend listed $row
    }
}
set listed_cells 0
foreach row $listed {
    incr listed_cells [count $row all]
}
if {$listed_cells != $total_cells} {
    fail "the unit table holds $listed_cells of $total_cells cells"
}
puts [format "%-32s %8s %8s %8s %8d %10.1f" total "" "" "" $total_cells $total_area]
puts ""
puts [format "%-32s %8s %10s" class cells area_um2]
foreach class $class_order {
    if {[dict exists $class_counts $class]} {
        puts [format "%-32s %8d %10.1f" [dict get $class_titles $class] [dict get $class_counts $class] [dict get $class_areas $class]]
    }
}
puts [format "%-32s %8d %10.1f" total $total_cells $total_area]

# POWER
# With POWER_TABLE set to sign-off's table of power per instance, the same
# rows and classes are given in mW, and with ACTIVITY set to the activity that
# sign-off computed it with, each register group gets the share of its own
# clock's cycles in which its clock pin runs and in which its output changes.
if {[info exists ::env(POWER_TABLE)] && $::env(POWER_TABLE) ne ""} {
    set table [open $::env(POWER_TABLE)]
    set header [gets $table]
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        fail "unexpected header in $::env(POWER_TABLE): $header"
    }
    set power_of {}
    while {[gets $table line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            fail "unreadable line in $::env(POWER_TABLE): $line"
        }
        dict set power_of [lindex $fields 0] [lindex $fields 5]
    }
    close $table
    set table_total [tcl::mathop::+ 0.0 {*}[dict values $power_of]]

    set row_power {}
    set class_power {}
    set found 0
    set total_power 0.0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $power_of $name]} {
            fail "$name has no row in $::env(POWER_TABLE)"
        }
        incr found
        set watts [dict get $power_of $name]
        set total_power [expr {$total_power + $watts}]
        if {![info exists class_of($inst)]} {
            if {$watts != 0.0} {
                fail "$name is left out of the table but draws $watts W"
            }
            continue
        }
        set class $class_of($inst)
        set unit $unit_name($inst)
        if {$class eq "sram"} {
            set row "SRAMs"
        } elseif {$unit eq ""} {
            set row "no unit: [dict get $class_titles $class]"
        } else {
            set row $unit
        }
        set part [expr {$class in {flops logic} ? $class : "other"}]
        add_area row_power $row,$part $watts
        add_area row_power $row,all $watts
        add_area class_power $class $watts
    }
    if {$found != [dict size $power_of]} {
        fail "[expr {[dict size $power_of] - $found}] rows of $::env(POWER_TABLE) name no instance of the database"
    }
    proc milliwatts {name key} {
        upvar $name powers
        if {[dict exists $powers $key]} {
            return [expr {1e3 * [dict get $powers $key]}]
        }
        return 0.0
    }
    puts ""
    puts [format "POWER %.2f mW over all instances (%s)" [expr {1e3 * $total_power}] $::env(POWER_TABLE)]
    puts [format "%-32s %9s %9s %9s %9s %7s" unit flops_mW logic_mW other_mW all_mW share]
    foreach row [concat $unit_order SRAMs [lmap class $class_order {string cat "no unit: " [dict get $class_titles $class]}]] {
        if {![dict exists $row_power $row,all]} {
            continue
        }
        set all [milliwatts row_power $row,all]
        puts [format "%-32s %9.2f %9.2f %9.2f %9.2f %6.1f%%" $row [milliwatts row_power $row,flops] \
            [milliwatts row_power $row,logic] [milliwatts row_power $row,other] $all [expr {100.0 * $all / (1e3 * $total_power)}]]
    }
    puts ""
    puts [format "%-32s %9s %7s" class all_mW share]
    foreach class [concat sram $class_order] {
        if {[dict exists $class_power $class]} {
            set all [milliwatts class_power $class]
            set title [expr {$class eq "sram" ? "SRAMs" : [dict get $class_titles $class]}]
            puts [format "%-32s %9.2f %6.1f%%" $title $all [expr {100.0 * $all / (1e3 * $total_power)}]]
        }
    }

    # REGISTER GROUPS
    # A group is a register's name without bit indices and the synthesis
    # suffix. Its own clock is clk_fab in fetch_fabric, clk_reg in
    # register_port and clk_core elsewhere.
    if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
        set rates {}
        set source [open $::env(ACTIVITY)]
        # The file ends with the loop that applies the figures.
        while {[gets $source line] >= 0} {
            if {[string match "foreach *" $line]} {
                break
            }
            if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> pin rate duty]} {
                fail "unreadable line in $::env(ACTIVITY): $line"
            }
            dict set rates [string map {\\ {}} $pin] $rate
        }
        close $source
        foreach clock {clk_core clk_fab clk_reg} {
            if {![dict exists $rates $clock] || [dict get $rates $clock] <= 0.0} {
                fail "no activity for $clock in $::env(ACTIVITY)"
            }
        }
        set clock_of_unit {fetch_fabric clk_fab register_port clk_reg}
        set groups {}
        foreach inst $cells {
            if {$class_of($inst) ne "flops"} {
                continue
            }
            set name [string map {\\ {}} [$inst getName]]
            set group [regsub -all {\[\d+\]} $name {}]
            set group [string trimright [regsub {\$_[A-Z0-9_]+_} $group {}] .]
            set parts [split $group .]
            if {[lindex $parts 0] in {projection banks scoreboard} && [llength $parts] > 2} {
                set group [join [lrange $parts 0 1] .]
            }
            set unit $unit_name($inst)
            set clock [expr {[dict exists $clock_of_unit $unit] ? [dict get $clock_of_unit $unit] : "clk_core"}]
            set clock_rate [dict get $rates $clock]
            set output [expr {[dict exists $rates $name.QN] ? "$name.QN" : "$name.Q"}]
            foreach pin [list $name.CLK $output] {
                if {![dict exists $rates $pin]} {
                    fail "no activity for $pin in $::env(ACTIVITY)"
                }
            }
            if {![dict exists $groups $group]} {
                dict set groups $group [list 0 0.0 0.0 0.0 $clock]
            }
            lassign [dict get $groups $group] count watts clocked changed
            dict set groups $group [list [incr count] [expr {$watts + [dict get $power_of $name]}] \
                [expr {$clocked + [dict get $rates $name.CLK] / $clock_rate}] \
                [expr {$changed + 2.0 * [dict get $rates $output] / $clock_rate}] $clock]
        }
        puts ""
        puts [format "%-36s %6s %8s %9s %10s %10s" group flops mW clock clocked_pct changed_pct]
        foreach {group values} [lsort -stride 2 -index {1 1} -real -decreasing $groups] {
            lassign $values count watts clocked changed clock
            if {1e3 * $watts < 0.05} {
                continue
            }
            puts [format "%-36s %6d %8.3f %9s %10.1f %10.2f" $group $count [expr {1e3 * $watts}] $clock \
                [expr {100.0 * $clocked / $count}] [expr {100.0 * $changed / $count}]]
        }
    }
}
puts "SIZE PASS"
