// Motion-vector projection synchronizer of a four-core AV1 decoder.
module bojnurd #(
    parameter int LANES = 8
) (
    // CLOCKS AND RESETS
    input  logic           clk_core,
    input  logic           clk_fab,
    input  logic           clk_reg,
    input  logic           scan_clk,
    input  logic           rst_core_n,
    input  logic           rst_fab_n,
    input  logic           rst_reg_n,

    // TEST
    input  logic           test_mode,
    input  logic           scan_en,
    input  logic [15:0]    scan_in,
    output logic [15:0]    scan_out,

    // FETCH CHANNEL
    output logic           fab_req_valid,
    input  logic           fab_req_ready,
    output logic [33:0]    fab_req_addr,
    input  logic           fab_rsp_valid,
    output logic           fab_rsp_ready,
    input  logic [511:0]   fab_rsp_data,

    // PROGRESS
    input  logic [3:0]     prog_valid,
    input  logic [31:0]    prog_frame,
    input  logic [51:0]    prog_sb,

    // READ REQUESTS AND RETURNS
    input  logic [3:0]     rd_req_valid,
    output logic [3:0]     rd_req_ready,
    input  logic [51:0]    rd_req_region,
    input  logic [11:0]    rd_req_row,
    output logic           rd_rsp_valid,
    output logic [1:0]     rd_rsp_core,
    output logic [255:0]   rd_rsp_data,

    // REGISTER PORT
    input  logic           reg_req,
    input  logic           reg_write,
    input  logic [15:0]    reg_addr,
    input  logic [31:0]    reg_wdata,
    output logic           reg_ack,
    output logic [31:0]    reg_rdata
);

    localparam int LANE_PAIRS = LANES / 2;
    localparam int SKID       = 9;     // one credit per cycle of the row feed round trip

    if (LANES != 8) begin : lanes_check
        $error("the row feed carries eight entries, so LANES must be 8");
    end

    // Chains are stitched after synthesis, which connects scan_in and drives scan_out
    assign scan_out = '0;

    // CLOCK ROOTS
    logic core_clock;
    logic fab_clock;
    logic reg_clock;

    clock_mux core_clock_mux (
        .functional_clock(clk_core),
        .scan_clock      (scan_clk),
        .select_scan     (test_mode),
        .clock_out       (core_clock)
    );

    clock_mux fab_clock_mux (
        .functional_clock(clk_fab),
        .scan_clock      (scan_clk),
        .select_scan     (test_mode),
        .clock_out       (fab_clock)
    );

    clock_mux reg_clock_mux (
        .functional_clock(clk_reg),
        .scan_clock      (scan_clk),
        .select_scan     (test_mode),
        .clock_out       (reg_clock)
    );

    // RESETS
    logic core_reset_n;
    logic fab_reset_n;
    logic reg_reset_n;
    logic core_reset;
    logic fab_reset;
    logic reg_reset;

    reset_sync core_reset_sync (
        .clock      (core_clock),
        .reset_in_n (rst_core_n),
        .reset_out_n(core_reset_n)
    );

    reset_sync fab_reset_sync (
        .clock      (fab_clock),
        .reset_in_n (rst_fab_n),
        .reset_out_n(fab_reset_n)
    );

    reset_sync reg_reset_sync (
        .clock      (reg_clock),
        .reset_in_n (rst_reg_n),
        .reset_out_n(reg_reset_n)
    );

    assign core_reset = !core_reset_n;
    assign fab_reset  = !fab_reset_n;
    assign reg_reset  = !reg_reset_n;

    // GATE ENABLES
    // Enables are held high in reset, so that every gated register sees its reset. An
    // enable register powers up at random and takes the reset only at the first edge, so
    // the synchronized reset also opens each gate directly.
    logic [LANE_PAIRS-1:0] lane_enable_next;
    logic                  xbar_enable_next;
    logic                  fetch_enable_next;
    logic [LANE_PAIRS-1:0] lane_clock;
    logic                  gate_xbar_enable;
    logic                  gate_fetch_enable;
    logic                  gate_xbar_open;
    logic                  gate_fetch_open;
    logic                  xbar_clock;
    logic                  fetch_clock;

    // The lane pairs' enables are equal, and keep stops synthesis from merging them,
    // because each register is placed beside its own gate.
    for (genvar pair = 0; pair < LANE_PAIRS; pair++) begin : gate_lane
        logic enable;
        logic open;

        (* keep *) always_ff @(posedge core_clock) begin
            enable <= core_reset | lane_enable_next[pair];
        end

        assign open = enable | core_reset;

        clock_gate gate (
            .clock_in   (core_clock),
            .enable     (open),
            .test_enable(scan_en),
            .clock_out  (lane_clock[pair])
        );
    end

    always_ff @(posedge core_clock) begin
        gate_xbar_enable  <= core_reset | xbar_enable_next;
        gate_fetch_enable <= core_reset | fetch_enable_next;
    end

    assign gate_xbar_open  = gate_xbar_enable | core_reset;
    assign gate_fetch_open = gate_fetch_enable | core_reset;

    clock_gate gate_xbar (
        .clock_in   (core_clock),
        .enable     (gate_xbar_open),
        .test_enable(scan_en),
        .clock_out  (xbar_clock)
    );

    clock_gate gate_fetch (
        .clock_in   (core_clock),
        .enable     (gate_fetch_open),
        .test_enable(scan_en),
        .clock_out  (fetch_clock)
    );

    // REGISTER PORT
    logic        access_request_reg;
    logic        access_request;
    logic        access_write;
    logic [15:0] access_address;
    logic [31:0] access_wdata;
    logic        access_ack;
    logic [31:0] access_rdata;
    logic        reg_ack_register;
    logic [31:0] reg_rdata_register;

    reg_port register_port (
        .clock         (reg_clock),
        .reset         (reg_reset),
        .core_reset_n  (core_reset_n),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .ack           (reg_ack_register),
        .rdata         (reg_rdata_register),
        .access_request(access_request_reg),
        .access_write  (access_write),
        .access_address(access_address),
        .access_wdata  (access_wdata),
        .access_ack    (access_ack),
        .access_rdata  (access_rdata)
    );

    sync_cell access_request_sync (
        .clock   (core_clock),
        .data_in (access_request_reg),
        .data_out(access_request)
    );

    assign reg_ack   = reg_ack_register & reg_reset_n;
    assign reg_rdata = reg_rdata_register & {32{reg_reset_n}};

    // CONFIGURATION
    logic [3:0]            reported_valid;
    logic [3:0][7:0]       reported_frame;
    logic                  scrub_done;
    logic                  config_busy;
    logic [3:0]            active_valid;
    logic [3:0][7:0]       active_frame;
    logic [3:0]            active_superblock_128;
    logic [3:0][1:0]       active_sources;
    logic [3:0][9:0]       active_cols8;
    logic [3:0][9:0]       active_rows8;
    logic [3:0][6:0]       active_last_col;
    logic [3:0][6:0]       active_last_row;
    logic [3:0][2:0][1:0]  active_producer;
    logic [3:0][2:0][7:0]  active_producer_frame;
    logic [3:0][2:0][5:0]  active_num;
    logic [3:0][2:0]       active_sub;
    logic [3:0][2:0][31:0] active_base;
    logic [3:0][2:0][34:0] active_dist;

    config_regs #(
        .LANES(LANES)
    ) configuration (
        .clock                (fetch_clock),
        .reset                (core_reset),
        .access_request       (access_request),
        .access_write         (access_write),
        .access_address       (access_address),
        .access_wdata         (access_wdata),
        .access_ack           (access_ack),
        .access_rdata         (access_rdata),
        .reported_valid       (reported_valid),
        .reported_frame       (reported_frame),
        .scrub_done           (scrub_done),
        .busy                 (config_busy),
        .active_valid         (active_valid),
        .active_frame         (active_frame),
        .active_superblock_128(active_superblock_128),
        .active_sources       (active_sources),
        .active_cols8         (active_cols8),
        .active_rows8         (active_rows8),
        .active_last_col      (active_last_col),
        .active_last_row      (active_last_row),
        .active_producer      (active_producer),
        .active_producer_frame(active_producer_frame),
        .active_num           (active_num),
        .active_sub           (active_sub),
        .active_base          (active_base),
        .active_dist          (active_dist)
    );

    // SCOREBOARD
    logic        job_valid;
    logic [1:0]  job_core;
    logic [2:0]  job_slot;
    logic [2:0]  job_gen;
    logic [6:0]  job_row;
    logic [6:0]  job_col;
    logic [12:0] job_region;
    logic        job_take;
    logic        job_done_valid;
    logic [1:0]  job_done_core;
    logic [2:0]  job_done_slot;
    logic [3:0]  request_ready;
    logic        write_waiting;
    logic        op_valid;
    logic        op_write;
    logic [7:0]  op_addr;
    logic [1:0]  op_core;
    logic [2:0]  op_gen;
    logic        fab_alive;

    scoreboard #(
        .LANE_PAIRS(LANE_PAIRS)
    ) scoreboard (
        .clock                (core_clock),
        .reset                (core_reset),
        .prog_valid           (prog_valid),
        .prog_frame           (prog_frame),
        .prog_sb              (prog_sb),
        .active_valid         (active_valid),
        .active_frame         (active_frame),
        .active_superblock_128(active_superblock_128),
        .active_sources       (active_sources),
        .active_last_col      (active_last_col),
        .active_last_row      (active_last_row),
        .active_producer      (active_producer),
        .active_producer_frame(active_producer_frame),
        .reported_valid       (reported_valid),
        .reported_frame       (reported_frame),
        .scrub_done           (scrub_done),
        .job_valid            (job_valid),
        .job_core             (job_core),
        .job_slot             (job_slot),
        .job_gen              (job_gen),
        .job_row              (job_row),
        .job_col              (job_col),
        .job_region           (job_region),
        .job_take             (job_take),
        .job_done_valid       (job_done_valid),
        .job_done_core        (job_done_core),
        .job_done_slot        (job_done_slot),
        .rd_req_valid         (rd_req_valid),
        .request_ready        (request_ready),
        .rd_req_region        (rd_req_region),
        .rd_req_row           (rd_req_row),
        .write_waiting        (write_waiting),
        .op_valid             (op_valid),
        .op_write             (op_write),
        .op_addr              (op_addr),
        .op_core              (op_core),
        .op_gen               (op_gen),
        .fetch_busy           (config_busy | !fab_alive),
        .lane_enable          (lane_enable_next),
        .xbar_enable          (xbar_enable_next),
        .fetch_enable         (fetch_enable_next)
    );

    assign rd_req_ready = request_ready & {4{core_reset_n}};

    // FETCH
    logic               push_valid;
    logic               push_toggle;
    logic [33:0]        push_addr;
    logic               taken_toggle;
    logic [5:0][511:0]  beat;
    logic [2:0]         write_index;
    logic               write_lap;
    logic [2:0]         free_index;
    logic               free_lap;
    logic               request_valid;
    logic               response_ready;
    logic               credit_return;

    fetch_fab fetch_fabric (
        .clock         (fab_clock),
        .reset         (fab_reset),
        .core_reset_n  (core_reset_n),
        .request_valid (request_valid),
        .request_addr  (fab_req_addr),
        .fab_req_ready (fab_req_ready),
        .fab_rsp_valid (fab_rsp_valid),
        .fab_rsp_data  (fab_rsp_data),
        .response_ready(response_ready),
        .push_valid    (push_valid),
        .push_toggle   (push_toggle),
        .push_addr     (push_addr),
        .taken_toggle  (taken_toggle),
        .alive         (fab_alive),
        .beat          (beat),
        .write_index   (write_index),
        .write_lap     (write_lap),
        .free_index    (free_index),
        .free_lap      (free_lap)
    );

    assign fab_req_valid = request_valid & fab_reset_n;
    assign fab_rsp_ready = response_ready & fab_reset_n;

    logic         row_valid;
    logic         row_empty;
    logic         row_last;
    logic [255:0] row_entry;
    logic [9:0]   row_y;
    logic [9:0]   row_x;
    logic [5:0]   row_num;
    logic         row_sub;
    logic [34:0]  row_dist;
    logic [9:0]   row_rows8;
    logic [9:0]   row_cols8;
    logic [6:0]   row_target_c;
    logic [1:0]   row_core;
    logic [2:0]   row_slot;
    logic [2:0]   row_gen;

    fetch_core #(
        .CREDITS(SKID)
    ) fetch_core (
        .clock         (fetch_clock),
        .reset         (core_reset),
        .enable        (gate_fetch_enable),
        .job_valid     (job_valid),
        .job_core      (job_core),
        .job_slot      (job_slot),
        .job_gen       (job_gen),
        .job_row       (job_row),
        .job_col       (job_col),
        .job_region    (job_region),
        .job_take      (job_take),
        .active_sources(active_sources),
        .active_last_col(active_last_col),
        .active_cols8  (active_cols8),
        .active_rows8  (active_rows8),
        .active_num    (active_num),
        .active_sub    (active_sub),
        .active_base   (active_base),
        .active_dist   (active_dist),
        .push_valid    (push_valid),
        .push_toggle   (push_toggle),
        .push_addr     (push_addr),
        .taken_toggle  (taken_toggle),
        .fab_alive     (fab_alive),
        .beat          (beat),
        .write_index   (write_index),
        .write_lap     (write_lap),
        .free_index    (free_index),
        .free_lap      (free_lap),
        .credit_return (credit_return),
        .row_valid     (row_valid),
        .row_empty     (row_empty),
        .row_last      (row_last),
        .row_entry     (row_entry),
        .row_y         (row_y),
        .row_x         (row_x),
        .row_num       (row_num),
        .row_sub       (row_sub),
        .row_dist      (row_dist),
        .row_rows8     (row_rows8),
        .row_cols8     (row_cols8),
        .row_target_c  (row_target_c),
        .row_core      (row_core),
        .row_slot      (row_slot),
        .row_gen       (row_gen)
    );

    // SCALE TABLE
    logic                   entry_valid;
    logic [LANES-1:0]       entry_inside;
    logic [LANES-1:0][28:0] entry_data;
    logic [6:0][20:0]       entry_scale;
    logic [34:0]            entry_dist;
    logic [2:0]             entry_row_start;
    logic [1:0]             entry_region_step;
    logic [3:0]             entry_row_limit;
    logic [3:0]             entry_col_limit;
    logic                   entry_last;
    logic [1:0]             entry_core;
    logic [2:0]             entry_slot;
    logic [2:0]             entry_gen;

    scale_table #(
        .LANES(LANES)
    ) scale_table (
        .clock            (fetch_clock),
        .reset            (core_reset),
        .row_valid        (row_valid),
        .row_empty        (row_empty),
        .row_last         (row_last),
        .row_entry        (row_entry),
        .row_y            (row_y),
        .row_x            (row_x),
        .row_num          (row_num),
        .row_sub          (row_sub),
        .row_dist         (row_dist),
        .row_rows8        (row_rows8),
        .row_cols8        (row_cols8),
        .row_target_c     (row_target_c),
        .row_core         (row_core),
        .row_slot         (row_slot),
        .row_gen          (row_gen),
        .entry_valid      (entry_valid),
        .entry_inside     (entry_inside),
        .entry_data       (entry_data),
        .entry_scale      (entry_scale),
        .entry_dist       (entry_dist),
        .entry_row_start  (entry_row_start),
        .entry_region_step(entry_region_step),
        .entry_row_limit  (entry_row_limit),
        .entry_col_limit  (entry_col_limit),
        .entry_last       (entry_last),
        .entry_core       (entry_core),
        .entry_slot       (entry_slot),
        .entry_gen        (entry_gen)
    );

    // LANES
    logic [LANES-1:0]       result_valid;
    logic [LANES-1:0][2:0]  result_row;
    logic [LANES-1:0][2:0]  result_col;
    logic [LANES-1:0][30:0] result_data;
    logic [LANES-1:0]       result_group_valid;
    logic [LANES-1:0]       result_last;
    logic [LANES-1:0][1:0]  result_core;
    logic [LANES-1:0][2:0]  result_slot;
    logic [LANES-1:0][2:0]  result_gen;

    for (genvar index = 0; index < LANES; index++) begin : projection
        lane #(
            .COLUMN(index)
        ) lane (
            .clock            (lane_clock[index / 2]),
            .reset            (core_reset),
            .entry_valid      (entry_valid),
            .entry_inside     (entry_inside[index]),
            .entry_data       (entry_data[index]),
            .entry_scale      (entry_scale),
            .entry_dist       (entry_dist),
            .entry_row_start  (entry_row_start),
            .entry_region_step(entry_region_step),
            .entry_row_limit  (entry_row_limit),
            .entry_col_limit  (entry_col_limit),
            .entry_last       (entry_last),
            .entry_core       (entry_core),
            .entry_slot       (entry_slot),
            .entry_gen        (entry_gen),
            .out_valid        (result_valid[index]),
            .out_row          (result_row[index]),
            .out_col          (result_col[index]),
            .out_data         (result_data[index]),
            .out_group_valid  (result_group_valid[index]),
            .out_last         (result_last[index]),
            .out_core         (result_core[index]),
            .out_slot         (result_slot[index]),
            .out_gen          (result_gen[index])
        );
    end

    // CROSSBAR AND BANKS
    logic [7:0]       wr_valid;
    logic [7:0][7:0]  wr_addr;
    logic [7:0][33:0] wr_data;
    logic [7:0][33:0] rd_data;

    crossbar #(
        .LANES(LANES),
        .SKID (SKID)
    ) crossbar (
        .clock         (xbar_clock),
        .reset         (core_reset),
        .result_valid  (result_valid),
        .result_row    (result_row),
        .result_col    (result_col),
        .result_data   (result_data),
        .group_valid   (result_group_valid[0]),
        .group_last    (result_last[0]),
        .group_core    (result_core[0]),
        .group_slot    (result_slot[0]),
        .group_gen     (result_gen[0]),
        .op_valid      (op_valid),
        .wr_valid      (wr_valid),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data),
        .write_waiting (write_waiting),
        .credit_return (credit_return),
        .job_done_valid(job_done_valid),
        .job_done_core (job_done_core),
        .job_done_slot (job_done_slot)
    );

    for (genvar bank = 0; bank < 8; bank++) begin : banks
        bank_ctrl control (
            .clock      (xbar_clock),
            .reset      (core_reset),
            .test_enable(scan_en),
            .op_valid   (op_valid),
            .op_write   (op_write),
            .op_addr    (op_addr),
            .wr_valid   (wr_valid[bank]),
            .wr_addr    (wr_addr[bank]),
            .wr_data    (wr_data[bank]),
            .rd_data    (rd_data[bank])
        );
    end

    readout readout (
        .clock       (fetch_clock),
        .reset       (core_reset),
        .op_valid    (op_valid),
        .op_write    (op_write),
        .op_core     (op_core),
        .op_gen      (op_gen),
        .rd_data     (rd_data),
        .rd_rsp_valid(rd_rsp_valid),
        .rd_rsp_core (rd_rsp_core),
        .rd_rsp_data (rd_rsp_data)
    );

endmodule
