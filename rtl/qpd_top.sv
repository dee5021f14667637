// Quad-phase depth engine

module qpd_top #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        pix_valid,
    output logic        pix_ready,
    input  logic [39:0] pix_data,
    input  logic        pix_sof,
    input  logic        pix_eol,
    input  logic        pix_eof,
    output logic        dep_valid,
    input  logic        dep_ready,
    output logic [21:0] dep_data,
    output logic        dep_sof,
    output logic        dep_eol,
    output logic        dep_eof,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int TAG_W = 3;
    localparam int RESULTS_IN_FLIGHT = 8;

    // Resets
    logic rst;
    logic rst_early;
    logic cfg_rst;

    reset_sync u_rst_clk (
        .clk       (clk),
        .rst_n     (rst_n),
        .rst       (rst),
        .rst_early (rst_early)
    );

    // The register port gates its take with cfg_rst instead
    reset_sync u_rst_cfg (
        .clk       (cfg_clk),
        .rst_n     (cfg_rst_n),
        .rst       (cfg_rst),
        .rst_early ()
    );

    // Register port
    logic [8:0]   com_width;
    logic [12:0]  com_height;
    logic [3:0]   com_passes;
    logic [2:0]   com_range_shift;
    logic [3:0]   com_conf_shift;
    logic [127:0] com_range;
    logic         sts_busy;
    logic [2:0]   err_set;
    logic         end_set;

    reg_port u_reg_port (
        .cfg_clk         (cfg_clk),
        .cfg_rst         (cfg_rst),
        .test_en         (scan_en),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .com_width       (com_width),
        .com_height      (com_height),
        .com_passes      (com_passes),
        .com_range_shift (com_range_shift),
        .com_conf_shift  (com_conf_shift),
        .com_range       (com_range),
        .sts_busy        (sts_busy),
        .err_set         (err_set),
        .end_set         (end_set)
    );

    // Configuration transfer
    logic         cfg_req;
    logic         cfg_loaded;
    logic         stripe_busy;
    logic         stripe_end;
    logic         err_sof;
    logic         err_eol;
    logic         err_eof;
    logic [8:0]   cfg_width;
    logic [12:0]  cfg_height;
    logic [3:0]   cfg_passes;
    logic [2:0]   cfg_range_shift;
    logic [3:0]   cfg_conf_shift;
    logic [127:0] cfg_range;

    cfg_sync u_cfg_sync (
        .clk             (clk),
        .rst             (rst),
        .cfg_clk         (cfg_clk),
        .cfg_rst         (cfg_rst),
        .test_en         (scan_en),
        .com_width       (com_width),
        .com_height      (com_height),
        .com_passes      (com_passes),
        .com_range_shift (com_range_shift),
        .com_conf_shift  (com_conf_shift),
        .com_range       (com_range),
        .sts_busy        (sts_busy),
        .err_set         (err_set),
        .end_set         (end_set),
        .cfg_req         (cfg_req),
        .stripe_busy     (stripe_busy),
        .stripe_end      (stripe_end),
        .err_sof         (err_sof),
        .err_eol         (err_eol),
        .err_eof         (err_eof),
        .cfg_loaded      (cfg_loaded),
        .cfg_width       (cfg_width),
        .cfg_height      (cfg_height),
        .cfg_passes      (cfg_passes),
        .cfg_range_shift (cfg_range_shift),
        .cfg_conf_shift  (cfg_conf_shift),
        .cfg_range       (cfg_range)
    );

    // Pixel input
    logic        eng_busy;
    logic        cell_valid;
    logic        cell_ready;
    logic [39:0] cell_data;
    logic [7:0]  cell_col;
    logic        cell_row_odd;
    logic        cell_last_row;

    pix_in u_pix_in (
        .clk           (clk),
        .rst           (rst),
        .rst_early     (rst_early),
        .test_en       (scan_en),
        .pix_valid     (pix_valid),
        .pix_data      (pix_data),
        .pix_sof       (pix_sof),
        .pix_eol       (pix_eol),
        .pix_eof       (pix_eof),
        .pix_ready     (pix_ready),
        .cfg_req       (cfg_req),
        .cfg_loaded    (cfg_loaded),
        .cfg_width     (cfg_width),
        .cfg_height    (cfg_height),
        .eng_busy      (eng_busy),
        .stripe_busy   (stripe_busy),
        .stripe_end    (stripe_end),
        .err_sof       (err_sof),
        .err_eol       (err_eol),
        .err_eof       (err_eof),
        .cell_valid    (cell_valid),
        .cell_data     (cell_data),
        .cell_col      (cell_col),
        .cell_row_odd  (cell_row_odd),
        .cell_last_row (cell_last_row),
        .cell_ready    (cell_ready)
    );

    // Phase splitter
    logic        split_busy;
    logic        app_valid;
    logic        app_ready;
    logic [5:0]  app_q;
    logic [99:0] app_data;
    logic        app_first_row;
    logic        app_last_row;
    logic        app_last_pair;

    phase_split u_phase_split (
        .clk           (clk),
        .rst           (rst),
        .test_en       (scan_en),
        .cell_valid    (cell_valid),
        .cell_data     (cell_data),
        .cell_col      (cell_col),
        .cell_row_odd  (cell_row_odd),
        .cell_last_row (cell_last_row),
        .cell_ready    (cell_ready),
        .cfg_width     (cfg_width),
        .app_valid     (app_valid),
        .app_ready     (app_ready),
        .app_q         (app_q),
        .app_data      (app_data),
        .app_first_row (app_first_row),
        .app_last_row  (app_last_row),
        .app_last_pair (app_last_pair),
        .busy          (split_busy)
    );

    // Row store
    logic         row_busy;
    logic         step_valid;
    logic [511:0] step_col;
    logic         step_fill;
    logic         step_emit;
    logic         step_sof;
    logic         step_eol;
    logic         step_eof;
    logic         ring_room;
    logic         row_start;

    row_store u_row_store (
        .clk           (clk),
        .rst           (rst),
        .test_en       (scan_en),
        .app_valid     (app_valid),
        .app_q         (app_q),
        .app_data      (app_data),
        .app_first_row (app_first_row),
        .app_last_row  (app_last_row),
        .app_last_pair (app_last_pair),
        .app_ready     (app_ready),
        .cfg_width     (cfg_width),
        .cfg_height    (cfg_height),
        .step_valid    (step_valid),
        .step_col      (step_col),
        .step_fill     (step_fill),
        .step_emit     (step_emit),
        .step_sof      (step_sof),
        .step_eol      (step_eol),
        .step_eof      (step_eof),
        .ring_room     (ring_room),
        .row_start     (row_start),
        .busy          (row_busy)
    );

    // Shift estimator
    logic       est_busy;
    logic       est_valid;
    logic [7:0] est_sx;
    logic [7:0] est_sy;
    logic       est_sof;
    logic       est_eol;
    logic       est_eof;

    shift_est u_shift_est (
        .clk        (clk),
        .rst        (rst),
        .test_en    (scan_en),
        .step_valid (step_valid),
        .step_col   (step_col),
        .step_fill  (step_fill),
        .step_emit  (step_emit),
        .step_sof   (step_sof),
        .step_eol   (step_eol),
        .step_eof   (step_eof),
        .est_valid  (est_valid),
        .est_sx     (est_sx),
        .est_sy     (est_sy),
        .est_sof    (est_sof),
        .est_eol    (est_eol),
        .est_eof    (est_eof),
        .busy       (est_busy)
    );

    // Confidence unit
    logic       conf_busy;
    logic       conf_valid;
    logic [5:0] conf_c;
    logic [9:0] conf_guide;

    conf_unit u_conf_unit (
        .clk            (clk),
        .rst            (rst),
        .test_en        (scan_en),
        .step_valid     (step_valid),
        .step_col       (step_col),
        .step_fill      (step_fill),
        .step_emit      (step_emit),
        .cfg_conf_shift (cfg_conf_shift),
        .conf_valid     (conf_valid),
        .conf_c         (conf_c),
        .conf_guide     (conf_guide),
        .busy           (conf_busy)
    );

    // Merge the estimator and confidence results
    logic [31:0] pt;

    assign pt = {conf_guide, conf_c, est_sy, est_sx};

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (conf_valid == est_valid)
            else $error("qpd_top: conf_valid and est_valid out of step");
        end
    end

    // Pass scheduler
    logic                        sched_busy;
    logic                        lane_en;
    logic                        band_en;
    logic [4:0]                  band_ce;
    logic [4:0]                  band_we;
    logic [4:0][7:0]             band_addr;
    logic [4:0][63:0]            band_wdata;
    logic [4:0][63:0]            band_rdata;
    logic [LANES-1:0]            lane_in_valid;
    logic [LANES-1:0][TAG_W-1:0] lane_in_tag;
    logic [LANES-1:0][31:0]      lane_c;
    logic [LANES-1:0][31:0]      lane_n;
    logic [LANES-1:0][31:0]      lane_s;
    logic [LANES-1:0][31:0]      lane_w;
    logic [LANES-1:0][31:0]      lane_e;
    logic [LANES-1:0]            lane_out_valid;
    logic [LANES-1:0][TAG_W-1:0] lane_out_tag;
    logic [LANES-1:0][31:0]      lane_out_pt;
    logic                        res_valid;
    logic [21:0]                 res_data;
    logic                        res_sof;
    logic                        res_eol;
    logic                        res_eof;
    logic                        dep_room;

    pass_sched #(
        .LANES (LANES),
        .TAG_W (TAG_W)
    ) u_pass_sched (
        .clk            (clk),
        .rst            (rst),
        .test_en        (scan_en),
        .pt_valid       (est_valid),
        .pt             (pt),
        .pt_sof         (est_sof),
        .pt_eol         (est_eol),
        .pt_eof         (est_eof),
        .row_start      (row_start),
        .ring_room      (ring_room),
        .cfg_width      (cfg_width),
        .cfg_height     (cfg_height),
        .cfg_passes     (cfg_passes),
        .cfg_loaded     (cfg_loaded),
        .band_en        (band_en),
        .band_ce        (band_ce),
        .band_we        (band_we),
        .band_addr      (band_addr),
        .band_wdata     (band_wdata),
        .band_rdata     (band_rdata),
        .lane_in_valid  (lane_in_valid),
        .lane_in_tag    (lane_in_tag),
        .lane_c         (lane_c),
        .lane_n         (lane_n),
        .lane_s         (lane_s),
        .lane_w         (lane_w),
        .lane_e         (lane_e),
        .lane_out_valid (lane_out_valid),
        .lane_out_tag   (lane_out_tag),
        .lane_out_pt    (lane_out_pt),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .res_sof        (res_sof),
        .res_eol        (res_eol),
        .res_eof        (res_eof),
        .dep_room       (dep_room),
        .busy           (sched_busy),
        .lane_en        (lane_en)
    );

    // Field band
    field_band u_field_band (
        .clk        (clk),
        .test_en    (scan_en),
        .band_en    (band_en),
        .band_ce    (band_ce),
        .band_we    (band_we),
        .band_addr  (band_addr),
        .band_wdata (band_wdata),
        .band_rdata (band_rdata)
    );

    // Diffusion lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        diff_lane #(
            .TAG_W (TAG_W)
        ) u_lane (
            .clk         (clk),
            .rst         (rst),
            .test_en     (scan_en),
            .en_unit     (lane_en),
            .in_valid    (lane_in_valid[lane]),
            .in_tag      (lane_in_tag[lane]),
            .c           (lane_c[lane]),
            .n           (lane_n[lane]),
            .s           (lane_s[lane]),
            .w           (lane_w[lane]),
            .e           (lane_e[lane]),
            .range_table (cfg_range),
            .range_shift (cfg_range_shift),
            .out_valid   (lane_out_valid[lane]),
            .out_tag     (lane_out_tag[lane]),
            .out_pt      (lane_out_pt[lane])
        );
    end

    // Depth output
    logic out_busy;

    dep_out #(
        .RESULTS_IN_FLIGHT (RESULTS_IN_FLIGHT)
    ) u_dep_out (
        .clk       (clk),
        .rst       (rst),
        .rst_early (rst_early),
        .test_en   (scan_en),
        .res_valid (res_valid),
        .res_data  (res_data),
        .res_sof   (res_sof),
        .res_eol   (res_eol),
        .res_eof   (res_eof),
        .dep_room  (dep_room),
        .dep_valid (dep_valid),
        .dep_data  (dep_data),
        .dep_sof   (dep_sof),
        .dep_eol   (dep_eol),
        .dep_eof   (dep_eof),
        .dep_ready (dep_ready),
        .busy      (out_busy)
    );

    // Collect the busy flops
    assign eng_busy = split_busy | row_busy | est_busy | conf_busy | sched_busy | out_busy;

    // Scan chains are stitched in the flow
    assign scan_out = '0;

endmodule
