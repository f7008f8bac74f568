# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every clock mux selects scan_clk and every clock gate is open
# through its test enable
set_case_analysis 1 [get_ports test_mode]
# and every scan flop captures SI
set_case_analysis 1 [get_ports scan_en]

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
# The same drivers and loads as in functional mode, from the neighbouring
# logic that the tester reaches through the top.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_fab clk_reg scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {fab_req_ready fab_rsp_valid fab_rsp_data[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {prog_* rd_req_valid[*] rd_req_region[*] rd_req_row[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_core_n rst_fab_n rst_reg_n test_mode scan_en scan_in[*]}]
set_load 4 [get_ports {fab_req_valid fab_req_addr[*] fab_rsp_ready scan_out[*]}]
set_load 6 [get_ports {rd_req_ready[*] rd_rsp_*}]
set_load 3 [get_ports {reg_ack reg_rdata[*]}]

# TESTER
# The tester drives and strobes every pin on scan_clk with 2 ns of its
# 10 ns cycle on each side. The functional clock pins are held by the tester
# and count as data here.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {test_mode scan_en rst_core_n rst_fab_n rst_reg_n}} {
        lappend data_inputs $port
    }
}
set_input_delay {*}$scan -max 2000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 2000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# RESETS
set resets [get_ports {rst_core_n rst_fab_n rst_reg_n}]
# The resets stay asynchronous in shift mode and are released through their
# synchronizers, now on scan_clk. One clk_core period bounds their spread, as
# in functional mode.
set_max_delay 909 -from $resets
# An asynchronous input has no hold relation
set_false_path -hold -from $resets
