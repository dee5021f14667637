// Pass scheduler

module pass_sched
    import qpd_pkg::*;
#(
    parameter int LANES = 2,
    parameter int TAG_W = 3
) (
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        test_en,
    input  logic                        pt_valid,
    input  logic [31:0]                 pt,
    input  logic                        pt_sof,
    input  logic                        pt_eol,
    input  logic                        pt_eof,
    input  logic                        row_start,
    output logic                        ring_room,
    input  logic [8:0]                  cfg_width,
    input  logic [12:0]                 cfg_height,
    input  logic [3:0]                  cfg_passes,
    input  logic                        cfg_loaded,
    output logic                        band_en,
    output logic [4:0]                  band_ce,
    output logic [4:0]                  band_we,
    output logic [4:0][7:0]             band_addr,
    output logic [4:0][63:0]            band_wdata,
    input  logic [4:0][63:0]            band_rdata,
    output logic [LANES-1:0]            lane_in_valid,
    output logic [LANES-1:0][TAG_W-1:0] lane_in_tag,
    output logic [LANES-1:0][31:0]      lane_c,
    output logic [LANES-1:0][31:0]      lane_n,
    output logic [LANES-1:0][31:0]      lane_s,
    output logic [LANES-1:0][31:0]      lane_w,
    output logic [LANES-1:0][31:0]      lane_e,
    input  logic [LANES-1:0]            lane_out_valid,
    input  logic [LANES-1:0][TAG_W-1:0] lane_out_tag,
    input  logic [LANES-1:0][31:0]      lane_out_pt,
    output logic                        res_valid,
    output logic [21:0]                 res_data,
    output logic                        res_sof,
    output logic                        res_eol,
    output logic                        res_eof,
    input  logic                        dep_room,
    output logic                        busy,
    output logic                        lane_en
);

    // Frame length and pass lag
    localparam int FRAME = (LANES == 1) ? 8 : 4;
    localparam int LAG = 2 * ((LANE_LAT + FRAME + 2 * FRAME - 1) / (2 * FRAME));

    // Gather clock of each pass, counted from phase 0 of its frame
    // A pass gathers at least two clocks after its own first phase, when its
    // north word is captured, and at most F+1 clocks after it, before the
    // next frame replaces its words. Within a lane the clocks differ and span
    // less than F, and no pass gathers more than one clock after the next
    // pass, so that with D F >= LANE_LAT + 4 each result is in the next
    // pass's FIFO when that pass gathers D frames later. The lag rule of
    // D F >= LANE_LAT + F meets that for every lane count.
    function automatic int gather_clock(input int pass);
        if (LANES == 1) begin
            return (pass == 2) ? 4 : (pass == 3) ? 3 : pass + 1;
        end else if (LANES == 2) begin
            return (pass % 2 == 1) ? (pass + 3) / 2 : pass / 2 + 3;
        end else begin
            return (pass == 8) ? 5 : (pass % 2 == 1) ? ((pass == 1) ? 2 : 3) : 4;
        end
    endfunction

    function automatic int max_gather();
        int result;
        result = 0;
        for (int pass = 1; pass <= 8; pass++) begin
            if (gather_clock(pass) > result) begin
                result = gather_clock(pass);
            end
        end
        return result;
    endfunction

    function automatic logic [8:1] lane_mask(input int lane);
        logic [8:1] mask;
        mask = '0;
        for (int k = 1; k <= 8; k++) begin
            mask[k] = ((k - 1) % LANES) == lane;
        end
        return mask;
    endfunction

    localparam int GATHER_MAX = max_gather();
    localparam int TAPS = (GATHER_MAX + 2 > 6) ? GATHER_MAX + 2 : 6;

    // Bound on the results that reach res_valid from the last clock with
    // dep_room high on, with passes and in autofocus mode
    localparam int RES_LAG_PASSES = (5 + GATHER_MAX + LANE_LAT + FRAME - 1) / FRAME;
    localparam int RES_LAG = (RES_LAG_PASSES > 4) ? RES_LAG_PASSES : 4;

    // Unit gate
    logic init;
    logic unit_en;
    logic unit_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            init <= 1'b0;
            unit_en <= 1'b1;
        end else begin
            init <= cfg_loaded;
            unit_en <= cfg_loaded | init | busy;
        end
    end

    clock_gate u_unit_gate (
        .clk     (clk),
        .en      (unit_en),
        .test_en (test_en),
        .gclk    (unit_clk)
    );

    // Hold the stripe geometry
    // The configuration is stable for the stripe, but registering the derived
    // limits here keeps the subtractions and the configuration fan-out out of
    // the frame and pass logic.
    logic [3:0]  passes;
    logic        passes_on;
    logic [6:0]  col_last;
    logic [11:0] row_last;
    logic [6:0]  pairs;
    logic [5:0]  pair_last;
    logic [7:0]  pass_span;
    logic [10:0] lag_total;

    always_ff @(posedge unit_clk) begin
        if (rst) begin
            passes <= '0;
            passes_on <= 1'b0;
            col_last <= '0;
            row_last <= '0;
            pairs <= '0;
            pair_last <= '0;
            pass_span <= '0;
            lag_total <= '0;
        end else if (init) begin
            passes <= cfg_passes;
            passes_on <= cfg_passes != '0;
            col_last <= 7'(cfg_width[8:1] - 1'b1);
            row_last <= 12'(cfg_height[12:1] - 1'b1);
            pairs <= cfg_width[8:2];
            pair_last <= 6'(cfg_width[8:2] - 1'b1);
            pass_span <= cfg_width[8:1] + 8'(LAG - 1);
            lag_total <= cfg_passes * (11'(cfg_width[8:1]) + 11'(LAG));
        end
    end

    // Enable the lanes and the line buffers for a stripe with passes
    always_ff @(posedge clk) begin
        if (rst) begin
            lane_en <= 1'b1;
            band_en <= 1'b0;
        end else begin
            lane_en <= busy & passes_on;
            band_en <= (init | busy) & passes_on;
        end
    end

    // Pass gate
    // The passes, their FIFOs and the line buffer registers stop for a stripe
    // without passes, and so do their strobe flops, which are idle then. The
    // gate is open in reset, in the init clock and the clock after it, and
    // while a stripe with passes is busy.
    logic pass_en;
    logic pass_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            pass_en <= 1'b1;
        end else begin
            pass_en <= cfg_loaded | init | (busy & passes_on);
        end
    end

    clock_gate u_pass_gate (
        .clk     (clk),
        .en      (pass_en),
        .test_en (test_en),
        .gclk    (pass_clk)
    );

    // Frame sequencer
    // A frame is decided in one clock and its phase 0 is three clocks later,
    // so that every pass has its position for the frame before it must
    // request its first access. tick[i] is high i clocks after the decision.
    logic [2:0]      gap;
    logic            frame_odd;
    logic [6:0]      frame_col;
    logic [11:0]     frame_row;
    logic            ring_done;
    logic [10:0]     tail;
    logic            frames_done;
    logic [7:0]      start_wait;
    logic [3:0]      start_pass;
    logic [8:1]      start_vec;
    logic            ring_ok;
    logic            issue;
    logic [TAPS:1]   tick;
    logic [5:1]      tick_even;
    logic [5:1]      tick_point;

    assign frames_done = ring_done & (tail == '0);
    assign issue = (gap == '0) & ~frames_done & dep_room & (frame_odd | ring_done | ring_ok);

    always_ff @(posedge unit_clk) begin
        if (rst || init) begin
            gap <= '0;
            frame_odd <= 1'b0;
            frame_col <= '0;
            frame_row <= '0;
            ring_done <= 1'b0;
            tail <= '0;
            start_wait <= 8'(LAG);
            start_pass <= 4'd1;
            start_vec <= '0;
            tick <= '0;
            tick_even <= '0;
            tick_point <= '0;
        end else begin
            tick <= {tick[TAPS-1:1], issue};
            tick_even <= {tick_even[4:1], ~frame_odd};
            tick_point <= {tick_point[4:1], ~ring_done};
            if (gap != '0) begin
                gap <= gap - 1'b1;
            end
            if (issue) begin
                // Space frames by F clocks, or by 2 in autofocus mode
                gap <= passes_on ? 3'(FRAME - 1) : 3'd1;
                frame_odd <= ~frame_odd;

                // Step the ring index, then count the frames that drain the passes
                if (!ring_done) begin
                    if (frame_col == col_last) begin
                        frame_col <= '0;
                        if (frame_row == row_last) begin
                            ring_done <= 1'b1;
                            tail <= lag_total;
                        end else begin
                            frame_row <= frame_row + 1'b1;
                        end
                    end else begin
                        frame_col <= frame_col + 1'b1;
                    end
                end else begin
                    tail <= tail - 1'b1;
                end

                // Start pass k in frame (k-1)(Wg+D) + D
                start_vec <= '0;
                if (start_wait != '0) begin
                    start_wait <= start_wait - 1'b1;
                end else if (start_pass <= passes) begin
                    start_vec[start_pass] <= 1'b1;
                    start_pass <= start_pass + 1'b1;
                    start_wait <= pass_span;
                end
            end
        end
    end

    // Ring write side
    logic        in_odd;
    logic        point_clk;
    logic [31:0] point_new;
    logic [31:0] point_old;
    logic [63:0] word;
    logic        word_pending;
    logic [8:0]  write_ptr;
    logic [8:0]  read_ptr;
    logic [8:0]  frame_ptr;
    logic [8:0]  reserve_ptr;
    logic        pass_south_read;
    logic        ring_read;
    logic        ring_write;
    logic [8:0]  reserve_next;
    logic [8:0]  read_next;
    logic [8:0]  used_next;
    logic        pending_next;
    logic [8:1]  pass_access_soon;

    // Shift the points in pairs
    // pt_valid comes straight from the estimator's output flop. A pair is
    // written to the ring at most two clocks after its odd point, before the
    // next point shifts in, which the write buffer check below covers.
    clock_gate u_point_gate (
        .clk     (unit_clk),
        .en      (pt_valid),
        .test_en (test_en),
        .gclk    (point_clk)
    );

    always_ff @(posedge point_clk) begin
        point_new <= pt;
        point_old <= point_new;
    end

    assign word = {point_new, point_old};

    // Read the ring in phase 0 of even frames and write in any other clock
    // With passes, pass 1 reads its south pair from the ring D frames after
    // the frame that found the point there, so the ring also serves as the
    // lag FIFO in front of pass 1.
    assign ring_read = passes_on ? pass_south_read : (tick[2] & tick_even[2] & tick_point[2]);
    assign ring_write = ~ring_read & word_pending;

    always_ff @(posedge unit_clk) begin
        if (rst || init) begin
            in_odd <= 1'b0;
            word_pending <= 1'b0;
            write_ptr <= '0;
            read_ptr <= '0;
            frame_ptr <= '0;
            reserve_ptr <= '0;
            ring_ok <= 1'b0;
            ring_room <= 1'b1;
        end else begin
            if (pt_valid) begin
                in_odd <= ~in_odd;
            end
            word_pending <= pending_next;
            if (ring_write) begin
                write_ptr <= write_ptr + 1'b1;
            end
            if (ring_read) begin
                read_ptr <= read_ptr + 1'b1;
            end
            if (issue && frame_odd && !ring_done) begin
                frame_ptr <= frame_ptr + 1'b1;
            end
            reserve_ptr <= reserve_next;
            ring_ok <= write_ptr != frame_ptr;
            ring_room <= (10'(used_next) + 10'(pairs)) <= 10'd256;
        end
    end

    assign pending_next = (pt_valid & in_odd) | (word_pending & ~ring_write);

    // Reserve a grid row of ring space when the estimator starts one
    assign reserve_next = reserve_ptr + (row_start ? 9'(pairs) : 9'd0);
    assign read_next = read_ptr + ring_read;
    assign used_next = reserve_next - read_next;

    // Drive the ring macro
    always_ff @(posedge unit_clk) begin
        if (rst) begin
            band_ce[4] <= 1'b0;
            band_we[4] <= 1'b0;
        end else begin
            band_ce[4] <= ring_read | ring_write;
            band_we[4] <= ring_write;
        end
    end

    // Load the ring address and data only ahead of an access
    logic ring_address_en;
    logic ring_data_en;
    logic ring_address_clk;
    logic ring_data_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            ring_address_en <= 1'b0;
            ring_data_en <= 1'b0;
        end else begin
            ring_address_en <= pending_next | (passes_on ? pass_access_soon[1] : (tick[1] & tick_even[1] & tick_point[1]));
            ring_data_en <= pending_next;
        end
    end

    clock_gate u_ring_address_gate (
        .clk     (unit_clk),
        .en      (ring_address_en),
        .test_en (test_en),
        .gclk    (ring_address_clk)
    );

    clock_gate u_ring_data_gate (
        .clk     (unit_clk),
        .en      (ring_data_en),
        .test_en (test_en),
        .gclk    (ring_data_clk)
    );

    always_ff @(posedge ring_address_clk) begin
        band_addr[4] <= ring_read ? read_ptr[7:0] : write_ptr[7:0];
    end

    always_ff @(posedge ring_data_clk) begin
        band_wdata[4] <= word;
    end

    // Capture the ring word
    logic        ring_capture;
    logic        ring_clk;
    logic [63:0] ring_word;
    logic [31:0] ring_point;
    logic        ring_result;

    always_ff @(posedge clk) begin
        if (rst) begin
            ring_capture <= 1'b0;
        end else begin
            ring_capture <= band_ce[4] & ~band_we[4];
        end
    end

    clock_gate u_ring_gate (
        .clk     (unit_clk),
        .en      (ring_capture),
        .test_en (test_en),
        .gclk    (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
        ring_word <= band_rdata[4];
    end

    // Take one ring point per frame, as pass 1's south point or as a result
    assign ring_point = tick_even[5] ? ring_word[31:0] : ring_word[63:32];
    assign ring_result = tick[5] & tick_point[5] & ~passes_on;

    // Passes, their FIFOs and the line buffer ports
    logic [8:1]       pass_open;
    logic [8:1]       pass_ce;
    logic [8:1]       pass_we;
    logic [8:1][7:0]  pass_addr;
    logic [8:1][63:0] pass_wdata;
    logic [8:1]       pass_issue;
    logic [8:1][14:0] pass_select;
    logic [8:1]       pass_write_soon;
    logic [8:1]       pass_read;
    logic [8:1][63:0] pass_current;
    logic [8:1][63:0] pass_look;
    logic [8:1][63:0] pass_north;
    logic [8:1][31:0] south;
    logic [8:1]       south_pop;
    logic [LANES-1:0][31:0] lane_hold;

    assign pass_south_read = pass_read[1];
    assign south[1] = ring_point;

    // Hold each lane's result for the FIFO write in the next clock
    for (genvar l = 0; l < LANES; l++) begin : g_hold
        logic hold_clk;

        clock_gate u_hold_gate (
            .clk     (pass_clk),
            .en      (lane_out_valid[l]),
            .test_en (test_en),
            .gclk    (hold_clk)
        );

        always_ff @(posedge hold_clk) begin
            lane_hold[l] <= lane_out_pt[l];
        end
    end

    for (genvar k = 1; k <= 7; k++) begin : g_fifo
        localparam int LANE = (k - 1) % LANES;

        logic push;

        assign push = lane_out_valid[LANE] & (lane_out_tag[LANE] == TAG_W'(k - 1)) & (passes > 4'(k));

        lag_fifo #(
            .DEPTH (LAG)
        ) u_fifo (
            .clk       (pass_clk),
            .unit_clk  (pass_clk),
            .rst       (rst),
            .test_en   (test_en),
            .init      (init),
            .push      (push),
            .push_data (lane_hold[LANE]),
            .pop       (south_pop[k + 1]),
            .head      (south[k + 1])
        );
    end

    for (genvar k = 1; k <= 8; k++) begin : g_pass
        localparam int PHASE = (k % 2 == 1) ? 0 : 2;
        localparam int GATHER = gather_clock(k);

        assign pass_open[k] = cfg_loaded | init | (busy & (passes >= 4'(k)));

        pass_buffer #(
            .BANK_HALF (1'((k - 1) % 2))
        ) u_pass (
            .clk           (clk),
            .unit_clk      (pass_clk),
            .rst           (rst),
            .test_en       (test_en),
            .init          (init),
            .open          (pass_open[k]),
            .tick_advance  (tick[1 + PHASE]),
            .tick_request  (tick[2 + PHASE]),
            .tick_write    (tick[3 + PHASE]),
            .tick_snapshot (tick[4 + PHASE]),
            .tick_gather   (tick[GATHER + 2]),
            .start         (start_vec[k]),
            .col_last      (col_last),
            .row_last      (row_last),
            .pair_last     (pair_last),
            .south_read    (pass_read[k]),
            .access_soon   (pass_access_soon[k]),
            .write_soon    (pass_write_soon[k]),
            .south_in      (south[k]),
            .pop           (south_pop[k]),
            .req_ce        (pass_ce[k]),
            .req_we        (pass_we[k]),
            .req_addr      (pass_addr[k]),
            .req_wdata     (pass_wdata[k]),
            .rdata         (band_rdata[(k - 1) / 2]),
            .issue         (pass_issue[k]),
            .select        (pass_select[k]),
            .current       (pass_current[k]),
            .look          (pass_look[k]),
            .north         (pass_north[k])
        );
    end

    // Register the line buffer accesses at the macros
    // Macro m serves pass 2m+1 in phases 0 and 1 and pass 2m+2 in phases 2
    // and 3, so at most one of the two requests is set in any clock.
    // The address and data registers load only in clocks flagged a clock
    // ahead, a superset of the accesses and of the writes.
    for (genvar m = 0; m <= 3; m++) begin : g_bank
        logic first;
        logic address_en;
        logic data_en;
        logic address_clk;
        logic data_clk;

        assign first = pass_ce[2 * m + 1];

        always_ff @(posedge pass_clk) begin
            if (rst) begin
                band_ce[m] <= 1'b0;
                band_we[m] <= 1'b0;
            end else begin
                band_ce[m] <= pass_ce[2 * m + 1] | pass_ce[2 * m + 2];
                band_we[m] <= first ? pass_we[2 * m + 1] : pass_we[2 * m + 2];
            end
        end

        always_ff @(posedge pass_clk) begin
            if (rst) begin
                address_en <= 1'b0;
                data_en <= 1'b0;
            end else begin
                address_en <= pass_access_soon[2 * m + 1] | pass_access_soon[2 * m + 2];
                data_en <= pass_write_soon[2 * m + 1] | pass_write_soon[2 * m + 2];
            end
        end

        clock_gate u_address_gate (
            .clk     (pass_clk),
            .en      (address_en),
            .test_en (test_en),
            .gclk    (address_clk)
        );

        clock_gate u_data_gate (
            .clk     (pass_clk),
            .en      (data_en),
            .test_en (test_en),
            .gclk    (data_clk)
        );

        always_ff @(posedge address_clk) begin
            band_addr[m] <= first ? pass_addr[2 * m + 1] : pass_addr[2 * m + 2];
        end

        always_ff @(posedge data_clk) begin
            band_wdata[m] <= first ? pass_wdata[2 * m + 1] : pass_wdata[2 * m + 2];
        end

        always_ff @(posedge clk) begin
            if (!rst) begin
                assert (!(pass_ce[2 * m + 1] && pass_ce[2 * m + 2]))
                else $error("pass_sched: passes %0d and %0d meet on u_band%0d", 2 * m + 1, 2 * m + 2, m);
            end
        end
    end

    // Gather the lane operands
    // Each pass decodes its edge replication into one select per source word
    // a clock ahead, so the path from the pass registers to the lane's input
    // flops is a single AND-OR.
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic [8:1] lane_issue;

        assign lane_issue = pass_issue & lane_mask(l);

        always_comb begin
            lane_in_tag[l] = '0;
            lane_c[l] = '0;
            lane_w[l] = '0;
            lane_e[l] = '0;
            lane_n[l] = '0;
            lane_s[l] = '0;
            for (int k = 1; k <= 8; k++) begin
                if ((k - 1) % LANES == l) begin
                    lane_in_tag[l] = lane_in_tag[l] | (pass_issue[k] ? TAG_W'(k - 1) : '0);
                    lane_c[l] = lane_c[l]
                        | ({32{pass_select[k][0]}} & pass_current[k][63:32])
                        | ({32{pass_select[k][1]}} & pass_look[k][31:0]);
                    lane_w[l] = lane_w[l]
                        | ({32{pass_select[k][2]}} & pass_current[k][31:0])
                        | ({32{pass_select[k][3]}} & pass_current[k][63:32])
                        | ({32{pass_select[k][4]}} & pass_look[k][31:0]);
                    lane_e[l] = lane_e[l]
                        | ({32{pass_select[k][5]}} & pass_look[k][31:0])
                        | ({32{pass_select[k][6]}} & pass_look[k][63:32])
                        | ({32{pass_select[k][7]}} & pass_current[k][63:32]);
                    lane_n[l] = lane_n[l]
                        | ({32{pass_select[k][8]}} & pass_north[k][63:32])
                        | ({32{pass_select[k][9]}} & pass_north[k][31:0])
                        | ({32{pass_select[k][10]}} & pass_current[k][63:32])
                        | ({32{pass_select[k][11]}} & pass_look[k][31:0]);
                    lane_s[l] = lane_s[l]
                        | ({32{pass_select[k][12]}} & south[k])
                        | ({32{pass_select[k][13]}} & pass_current[k][63:32])
                        | ({32{pass_select[k][14]}} & pass_look[k][31:0]);
                end
            end
        end

        assign lane_in_valid[l] = |lane_issue;

        always_ff @(posedge clk) begin
            if (!rst) begin
                assert ((lane_issue & (lane_issue - 1'b1)) == '0)
                else $error("pass_sched: two passes issue to lane %0d in one clock", l);
            end
        end
    end

    // Results of the last pass, or the ring itself in autofocus mode
    logic [LANES-1:0] lane_final;
    logic             result;
    logic [31:0]      result_point;
    logic [6:0]       out_col;
    logic [11:0]      out_row;

    always_comb begin
        result_point = ring_result ? ring_point : '0;
        for (int l = 0; l < LANES; l++) begin
            lane_final[l] = lane_out_valid[l] & passes_on & (lane_out_tag[l] == TAG_W'(passes - 1'b1));
            if (lane_final[l]) begin
                result_point = result_point | lane_out_pt[l];
            end
        end
    end

    assign result = ring_result | (|lane_final);

    // Mark the results by counting them
    always_ff @(posedge unit_clk) begin
        if (rst || init) begin
            res_valid <= 1'b0;
            out_col <= '0;
            out_row <= '0;
        end else begin
            res_valid <= result;
            if (result) begin
                if (out_col == col_last) begin
                    out_col <= '0;
                    out_row <= out_row + 1'b1;
                end else begin
                    out_col <= out_col + 1'b1;
                end
            end
        end
        res_data <= {result_point[7:0], result_point[15:8], result_point[21:16]};
        res_sof <= (out_col == '0) & (out_row == '0);
        res_eol <= out_col == col_last;
        res_eof <= (out_col == col_last) & (out_row == row_last);
    end

    // Stay busy from the stripe's start until its last result has left
    always_ff @(posedge unit_clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else if (init) begin
            busy <= 1'b1;
        end else if (res_valid && res_eof) begin
            busy <= 1'b0;
        end
    end

    // Check the ring and the output bound
    logic        first_point;
    logic [6:0]  in_col;
    logic [11:0] in_row;
    logic [3:0]  late_results;

    always_ff @(posedge unit_clk) begin
        if (rst || init) begin
            first_point <= 1'b1;
            in_col <= '0;
            in_row <= '0;
        end else if (pt_valid) begin
            first_point <= 1'b0;
            if (in_col == col_last) begin
                in_col <= '0;
                in_row <= in_row + 1'b1;
            end else begin
                in_col <= in_col + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            late_results <= '0;
        end else if (dep_room) begin
            late_results <= 4'(res_valid);
        end else begin
            late_results <= late_results + res_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(pt_valid && (pt_sof != first_point)))
            else $error("pass_sched: point start marker out of place");
            assert (!(pt_valid && (pt_eol != (in_col == col_last))))
            else $error("pass_sched: point line end out of place");
            assert (!(pt_valid && (pt_eof != (in_col == col_last && in_row == row_last))))
            else $error("pass_sched: point stripe end out of place");
            assert (!(ring_read && ring_write))
            else $error("pass_sched: two accesses to u_band4 in one clock");
            assert (!(pt_valid && word_pending && !ring_write))
            else $error("pass_sched: ring write buffer overflow");
            assert (9'(write_ptr - read_ptr) <= 9'd256)
            else $error("pass_sched: ring overflow");
            assert (9'(reserve_ptr - write_ptr) <= 9'd256)
            else $error("pass_sched: ring written beyond its reservation");
            assert (!(dep_room == 1'b0 && late_results + res_valid > 5'(RES_LAG)))
            else $error("pass_sched: more than %0d results after dep_room fell", RES_LAG);
            assert (!(cfg_loaded && cfg_passes > 4'd8))
            else $error("pass_sched: cfg_passes above 8");
        end
    end

endmodule
