source flow/settings.tcl

proc fail {message} {
    puts "POWER ESTIMATE FAIL: $message"
    exit 1
}

foreach name {DATABASE ACTIVITY} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "$name is not set to a readable file"
    }
}

# The SRAMs' fixed share, as the limits add it to each SRAM for the IR check
set limits [open signoff/bojnurd.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp -line "^macro_mw\\.$ram_master = (\[0-9.\]+)\$" $limits_text -> macro_mw]} {
    fail "no macro_mw for $ram_master in signoff/bojnurd.limits.toml"
}

# DESIGN
# Typical corner, as sign-off's power check reads it.
source $platform/liberty_suppressions.tcl
foreach lib [concat [cell_libs TT L] [cell_libs TT SL] [list $platform/lib/NLDM/fakeram7_256x34.lib]] {
    read_liberty $lib
}
if {[catch {read_db $::env(DATABASE)} message]} {
    fail "cannot read $::env(DATABASE): $message"
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted where a SPEF is given, else estimated from a global route when the
# database holds one, else from placement. Clock wires above the leaves are
# estimated at the figures extracted on M6 and M7, as in the tree stage.
source $platform/setRC.tcl
set_wire_rc -clock -resistance 0.0155 -capacitance 0.122
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted, $::env(SPEF)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ACTIVITY
# Sign-off's workload activity for this netlist, as its power check applies it.
namespace eval ::so {}
if {[catch {source $::env(ACTIVITY)} message]} {
    fail "cannot apply $::env(ACTIVITY): $message"
}
set annotated 0
set pins 0
foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            incr annotated
        }
    }
}
if {$pins == 0 || $annotated < 0.95 * $pins} {
    fail "activity covers $annotated of $pins pins"
}

# POWER
set groups {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [get_full_name $inst]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    if {$cell eq $ram_master} {
        set group SRAMs
    } elseif {[string match ICG* $cell] || [regexp {^(clkbuf|clkload|clock_)} $name] || [string match *_clock_mux.mux $name]} {
        set group "clock tree cells"
    } elseif {[regexp {^(DFF|SDF)} $cell]} {
        set group registers
    } elseif {[regexp {^(hold|place|wire|load_slew|rebuffer|split|clone|input|output)\d+$} $name]} {
        set group "repair, hold and port buffers"
    } else {
        set group logic
    }
    dict incr groups $group,count
    foreach {part value} [list internal $internal switching $switching leakage $leakage total $total] {
        if {![dict exists $groups $group,$part]} {
            dict set groups $group,$part 0.0
        }
        dict set groups $group,$part [expr {[dict get $groups $group,$part] + $value}]
    }
}
set srams [dict get $groups SRAMs,count]
set fixed [expr {$srams * $macro_mw}]
puts "power estimate: $::env(DATABASE)"
puts "parasitics: $parasitics; activity of $annotated of $pins pins from $::env(ACTIVITY)"
puts [format "%-32s %7s %10s %10s %10s %10s" group cells internal_mW switching_mW leakage_mW total_mW]
set sum 0.0
foreach group {SRAMs "clock tree cells" registers logic "repair, hold and port buffers"} {
    if {![dict exists $groups $group,count]} {
        continue
    }
    set total [expr {1e3 * [dict get $groups $group,total]}]
    set sum [expr {$sum + $total}]
    puts [format "%-32s %7d %10.2f %10.2f %10.2f %10.2f" $group [dict get $groups $group,count] \
        [expr {1e3 * [dict get $groups $group,internal]}] [expr {1e3 * [dict get $groups $group,switching]}] \
        [expr {1e3 * [dict get $groups $group,leakage]}] $total]
}
puts [format "%-32s %7d %10s %10s %10s %10.2f" "SRAMs, fixed share" $srams "" "" "" $fixed]
puts [format "power_mw %.2f" [expr {$sum + $fixed}]]
