source flow/settings.tcl

foreach lib [concat [cell_libs SS L] [cell_libs SS SL] [list $ram_lib]] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design bojnurd
read_sdc $::env(SDC)

# Walk from a clock pin up through buffers and inverters to the first other driver.
proc behind_gate {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $pin]
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return 0
        }
        set cell [get_cells -of_objects $drivers]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return 0
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return 0
}

# Spare flops are counted apart, so that the share is given without them
# and with them.
set spare_prefix spare_
set gated 0
set free 0
set spare_gated 0
set spare_free 0
set free_names {}
foreach register [all_registers -clock clk_core -edge_triggered -cells] {
    if {[string match fakeram* [get_property [get_lib_cells -of_objects $register] name]]} {
        continue
    }
    set clock_pins [get_pins -of_objects $register -filter "is_clock == 1"]
    if {[llength $clock_pins] != 1} {
        puts "gated_share: [get_full_name $register] has [llength $clock_pins] clock pins"
        exit 1
    }
    set behind_gate [behind_gate $clock_pins]
    if {[string match $spare_prefix* [get_full_name $register]]} {
        incr [expr {$behind_gate ? "spare_gated" : "spare_free"}]
    } elseif {$behind_gate} {
        incr gated
    } else {
        incr free
        lappend free_names [get_full_name $register]
    }
}

set total [expr {$gated + $free}]
if {$total == 0} {
    puts "gated_share: no clk_core register found"
    exit 1
}
set share [expr {100.0 * $gated / $total}]
set with_spares [expr {100.0 * ($gated + $spare_gated) / ($total + $spare_gated + $spare_free)}]
puts [format "gated_share_pct %.1f (gated %d, free %d)" $share $gated $free]
puts [format "gated_share_with_spares_pct %.1f (spare flops gated %d, free %d)" $with_spares $spare_gated $spare_free]
set report [open $::env(REPORT) w]
puts $report [format "gated_share_pct %.1f\ngated %d\nfree %d" $share $gated $free]
puts $report [format "gated_share_with_spares_pct %.1f\nspare_gated %d\nspare_free %d" $with_spares $spare_gated $spare_free]
foreach name $free_names {
    puts $report "free $name"
}
close $report
if {$share < 85.0 || $with_spares < 85.0} {
    puts "gated_share: FAIL, below 85%"
    exit 1
}
puts "gated_share: PASS"
