source flow/settings.tcl
set checkpoint $build/tapcell.odb
source flow/read_design.tcl
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M9 straps are the block's supply pins and drop a via stack to every M2 rail
# that they cross. Each M8 strap lies over a rail of its own net and joins it
# along its length, since that rail's M9 stacks are blocked by the strap. The
# two nets' straps are an odd number of rows apart, so that each lands on its
# own rail. M8 leaves out the band of the SRAM row: a rail in a pin channel
# under a strap would have no way up.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset [expr {$m9_pitch / 4}]

set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set band_bottom $core_top
set band_top $core_bottom
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set band_bottom [expr {min($band_bottom, [ord::dbu_to_microns [$box yMin]] - $sram_halo)}]
        set band_top [expr {max($band_top, [ord::dbu_to_microns [$box yMax]] + $sram_halo)}]
    }
}
set m8_spacing [expr {($m8_pitch / $row_height / 2 - 1) * $row_height - $m8_width}]
set m8_span [expr {$m8_width + $m8_spacing + $m8_width}]
set first_row 1
set last_row [expr {int(($band_bottom - $core_bottom - $m8_span) / $row_height)}]
set upper_row [expr {int(ceil(($band_top - $core_bottom) / $row_height))}]
if {$upper_row % 2 == 0} {
    incr upper_row
}
foreach {row_low row_high} [list $first_row $last_row $upper_row [expr {($core_top - $core_bottom - $m8_span) / $row_height}]] {
    set count [expr {int(floor(($row_high - $row_low) * $row_height / $m8_pitch)) + 1}]
    if {$count < 1} {
        continue
    }
    add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -spacing $m8_spacing \
        -offset [expr {$row_low * $row_height}] -number_of_straps $count -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M2 M8} -cut_pitch {0.114 0.114} -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The M9 pitch is below the SRAM width, so a strap of each supply crosses
# every SRAM and drops a stack to its M4 pins.
define_pdn_grid -name sram -macro -cells $ram_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114}

pdngen
write_db $build/pdn.odb
