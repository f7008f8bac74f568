# CLOCKS
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_fab -period 1818 -waveform {0 909} [get_ports clk_fab]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 27.3 [get_clocks clk_core]
set_clock_uncertainty -setup 54.6 [get_clocks clk_fab]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab clk_reg}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: every clock mux selects its functional clock
set_case_analysis 0 [get_ports test_mode]
# and every scan flop captures D
set_case_analysis 0 [get_ports scan_en]

# DERATES
# 5% on-chip variation on cells and nets. The SRAM has a single typical view,
# so its own delays get 10%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# DRIVERS AND LOADS
# Clocks come from the top's tree, whose last buffers are at most x8.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_fab clk_reg scan_clk}]

# The fabric's port registers sit beside the west edge behind an LVT x4
# buffer; the far end is one flop and a short wire.
set fetch_inputs [get_ports {fab_req_ready fab_rsp_valid fab_rsp_data[*]}]
set fetch_outputs [get_ports {fab_req_valid fab_req_addr[*] fab_rsp_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $fetch_inputs
set_load 4 $fetch_outputs

# The cores' candidate pipelines register both directions at the south edge;
# the route to them across the top adds a few fF.
set core_inputs [get_ports {prog_* rd_req_valid[*] rd_req_region[*] rd_req_row[*]}]
set core_outputs [get_ports {rd_req_ready[*] rd_rsp_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $core_inputs
set_load 6 $core_outputs

# The register host is slow logic at 100 MHz with small drivers.
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $register_inputs
set_load 3 $register_outputs

# Resets and test controls come from the top's reset and test logic.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_core_n rst_fab_n rst_reg_n test_mode scan_en scan_in[*]}]
set_load 4 [get_ports scan_out[*]]

# FETCH CHANNEL
source /opt/signoff/sdc.tcl
set fab [at_mean_arrival clk_fab]
set_input_delay {*}$fab -max 900 $fetch_inputs
set_input_delay {*}$fab -min 0 $fetch_inputs
set_output_delay {*}$fab -max 820 $fetch_outputs
set_output_delay {*}$fab -min 0 $fetch_outputs

# PROGRESS, READ REQUEST AND RETURN
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 410 [get_ports prog_*]
set_input_delay {*}$core -min 0 [get_ports prog_*]
set read_inputs [get_ports {rd_req_valid[*] rd_req_region[*] rd_req_row[*]}]
set_input_delay {*}$core -max 360 $read_inputs
set_input_delay {*}$core -min 0 $read_inputs
set_output_delay {*}$core -max 360 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# REGISTER PORT
set reg [at_mean_arrival clk_reg]
set_input_delay {*}$reg -max 5000 $register_inputs
set_input_delay {*}$reg -min 0 $register_inputs
set_output_delay {*}$reg -max 5000 $register_outputs
set_output_delay {*}$reg -min 0 $register_outputs

# The request and the acknowledge each pass a two-flop synchronizer, and
# address, write data and read data are held for several cycles of both clocks
# around their capture. One clk_core period bounds every wire between the two
# domains, so a synchronizer keeps almost a full cycle to settle.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Hold does not apply between unrelated clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Acknowledge and read data back into clk_reg, bounded as above
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Hold does not apply between unrelated clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# RESETS
set resets [get_ports {rst_core_n rst_fab_n rst_reg_n}]
# The three resets assert asynchronously and are released by a reset_sync in
# their own clock, so no clock relation exists at the pin. One clk_core period
# bounds their spread to the synchronizers and to the ready and acknowledge
# outputs that they force low.
set_max_delay 909 -from $resets
# An asynchronous input has no hold relation
set_false_path -hold -from $resets

# SCAN PORTS
# The chains do not shift in this mode, and scan_out is undefined (interface,
# section Modes). The ports still get half a clk_core period on each side so
# that every pin is constrained; scan_in reaches only scan inputs, which
# capture nothing while scan_en is 0.
set_input_delay {*}$core -max 450 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 450 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
# The clk_reg chain starts at a scan input, so the clk_core to clk_reg bound
# above, meant for the register port, would hold that pin to one clk_core
# period. The path is used only in shift mode; one clk_reg period keeps the pin
# bounded here.
set_max_delay 10000 -from [get_ports scan_in[*]] -to [get_clocks clk_reg]
