source flow/settings.tcl
set checkpoint $build/floorplan.odb
source flow/read_design.tcl

# TAPS
# Rows are cut around each SRAM with a small halo, which keeps rows in the
# pin channel of each facing pair for its port registers.
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $sram_halo \
    -halo_width_y $sram_halo

write_db $build/tapcell.odb
