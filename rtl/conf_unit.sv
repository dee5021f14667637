// Confidence unit

module conf_unit
    import qpd_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         test_en,
    input  logic         step_valid,
    input  logic [511:0] step_col,
    input  logic         step_fill,
    input  logic         step_emit,
    input  logic [3:0]   cfg_conf_shift,
    output logic         conf_valid,
    output logic [5:0]   conf_c,
    output logic [9:0]   conf_guide,
    output logic         busy
);

    // Each step runs the vertical gradients of its own column in the first
    // clock after capture (phase A) and the horizontal gradients of the
    // column before it in the second (phase B), so the squarers and the
    // sums below serve both axes. Steps come at most every second clock.
    //
    // Score and guide queues bridge from the clock where a point's values
    // are known to the fixed latency. A guide enters in the clock after its
    // step and a score 9 clocks after it, and both leave EST_LAT clocks
    // after it, so the queues hold at most half of those spans.
    localparam int SCORE_AT = 8;
    localparam int GUIDE_DEPTH = 1 << $clog2((EST_LAT - 1) / 2);
    localparam int SCORE_DEPTH = 1 << $clog2((EST_LAT - SCORE_AT) / 2);
    localparam int GUIDE_BITS = $clog2(GUIDE_DEPTH);
    localparam int SCORE_BITS = $clog2(SCORE_DEPTH);

    // Step timing
    // step_seen[i] and emit_seen[i] are set i + 1 clocks after a step.
    logic [6:0]         step_seen;
    logic [EST_LAT-2:0] emit_seen;
    logic               fill;
    logic               unit_en;
    logic               unit_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            step_seen <= '0;
            emit_seen <= '0;
            unit_en <= 1'b1;
            busy <= 1'b0;
        end else begin
            step_seen <= {step_seen[5:0], step_valid};
            emit_seen <= {emit_seen[EST_LAT-3:0], step_valid && step_emit};
            unit_en <= step_valid || (|step_seen[5:0]) || (|emit_seen[EST_LAT-3:0]);
            busy <= step_valid || (|step_seen) || (|emit_seen);
        end
    end

    always_ff @(posedge clk) begin
        if (step_valid) begin
            fill <= step_fill;
        end
    end

    // Stage flags on the parent clock
    // Each stage holds phase A data in one clock and phase B in the next.
    // The *_x flags mark phase B (horizontal) data.
    logic diff_en;
    logic diff_valid;
    logic diff_x;
    logic diff_fill;
    logic part_valid;
    logic part_x;
    logic part_fill;
    logic square_valid;
    logic square_x;
    logic square_fill;
    logic column_valid;
    logic column_x;
    logic column_fill;
    logic vertical_en;
    logic horizontal_en;
    logic window_valid;
    logic window_x;
    logic vertical_score_en;
    logic horizontal_score_en;

    always_ff @(posedge clk) begin
        if (rst) begin
            diff_en <= 1'b0;
            diff_valid <= 1'b0;
            part_valid <= 1'b0;
            square_valid <= 1'b0;
            column_valid <= 1'b0;
            vertical_en <= 1'b0;
            horizontal_en <= 1'b0;
            window_valid <= 1'b0;
            vertical_score_en <= 1'b0;
            horizontal_score_en <= 1'b0;
        end else begin
            diff_en <= step_valid || step_seen[0];
            diff_valid <= step_seen[0] || step_seen[1];
            part_valid <= diff_valid;
            square_valid <= part_valid;
            column_valid <= square_valid;
            vertical_en <= square_valid && !square_x;
            horizontal_en <= square_valid && square_x;
            window_valid <= column_valid;
            vertical_score_en <= column_valid && !column_x;
            horizontal_score_en <= column_valid && column_x;
        end
    end

    always_ff @(posedge clk) begin
        diff_x <= step_seen[1];
        diff_fill <= fill;
        part_x <= diff_x;
        part_fill <= diff_fill;
        square_x <= part_x;
        square_fill <= part_fill;
        column_x <= square_x;
        column_fill <= square_fill;
        window_x <= column_x;
    end

    // Clock gates
    logic capture_clk;
    logic diff_clk;
    logic part_clk;
    logic square_clk;
    logic column_clk;
    logic vertical_clk;
    logic horizontal_clk;
    logic window_clk;
    logic vertical_score_clk;
    logic horizontal_score_clk;
    logic guide_clk;
    logic score_clk;
    logic out_clk;

    clock_gate u_unit_gate (
        .clk     (clk),
        .en      (unit_en),
        .test_en (test_en),
        .gclk    (unit_clk)
    );

    // Steps carry no advance notice, so the capture gate hangs off the
    // parent clock and opens on step_valid, which is a flop in row_store.
    clock_gate u_capture_gate (
        .clk     (clk),
        .en      (step_valid),
        .test_en (test_en),
        .gclk    (capture_clk)
    );

    clock_gate u_diff_gate (
        .clk     (unit_clk),
        .en      (diff_en),
        .test_en (test_en),
        .gclk    (diff_clk)
    );

    clock_gate u_part_gate (
        .clk     (unit_clk),
        .en      (diff_valid),
        .test_en (test_en),
        .gclk    (part_clk)
    );

    clock_gate u_square_gate (
        .clk     (unit_clk),
        .en      (part_valid),
        .test_en (test_en),
        .gclk    (square_clk)
    );

    clock_gate u_column_gate (
        .clk     (unit_clk),
        .en      (square_valid),
        .test_en (test_en),
        .gclk    (column_clk)
    );

    clock_gate u_vertical_gate (
        .clk     (unit_clk),
        .en      (vertical_en),
        .test_en (test_en),
        .gclk    (vertical_clk)
    );

    clock_gate u_horizontal_gate (
        .clk     (unit_clk),
        .en      (horizontal_en),
        .test_en (test_en),
        .gclk    (horizontal_clk)
    );

    clock_gate u_window_gate (
        .clk     (unit_clk),
        .en      (column_valid),
        .test_en (test_en),
        .gclk    (window_clk)
    );

    clock_gate u_vertical_score_gate (
        .clk     (unit_clk),
        .en      (vertical_score_en),
        .test_en (test_en),
        .gclk    (vertical_score_clk)
    );

    clock_gate u_horizontal_score_gate (
        .clk     (unit_clk),
        .en      (horizontal_score_en),
        .test_en (test_en),
        .gclk    (horizontal_score_clk)
    );

    clock_gate u_guide_gate (
        .clk     (unit_clk),
        .en      (emit_seen[0]),
        .test_en (test_en),
        .gclk    (guide_clk)
    );

    clock_gate u_score_gate (
        .clk     (unit_clk),
        .en      (emit_seen[SCORE_AT-1]),
        .test_en (test_en),
        .gclk    (score_clk)
    );

    clock_gate u_out_gate (
        .clk     (unit_clk),
        .en      (emit_seen[EST_LAT-2]),
        .test_en (test_en),
        .gclk    (out_clk)
    );

    // Capture the luma column
    // Only samples 0 to 5 (rows y-3 to y+2) are used. current holds column c,
    // before_1 and before_2 rows y-2 to y+1 of columns c-1 and c-2, and
    // guide_3 to guide_5 row y of columns c-3 to c-5. A fill step loads the
    // new column into before_1 and before_2 for the gradients. The guides
    // need no fill because no point is emitted before column 5.
    logic [5:0][9:0] luma_in;
    logic [5:0][9:0] current;
    logic [4:1][9:0] before_1;
    logic [4:1][9:0] before_2;
    logic [9:0]      guide_3;
    logic [9:0]      guide_4;
    logic [9:0]      guide_5;

    assign luma_in = step_col[419:360];

    always_ff @(posedge capture_clk) begin
        if (step_valid) begin
            current <= luma_in;
            before_1 <= step_fill ? luma_in[4:1] : current[4:1];
            before_2 <= step_fill ? luma_in[4:1] : before_1;
            guide_3 <= before_2[3];
            guide_4 <= guide_3;
            guide_5 <= guide_4;
        end
    end

    // Take absolute gradients
    // Phase A: gy = Y(y+1) - Y(y-1) of column c. Phase B: gx = Y(c) - Y(c-2),
    // the gradient of column c-1.
    logic [3:0][9:0] plus_term;
    logic [3:0][9:0] minus_term;
    logic [3:0][9:0] gradient;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            if (step_seen[0]) begin
                plus_term[k] = current[k + 2];
                minus_term[k] = current[k];
            end else begin
                plus_term[k] = current[k + 1];
                minus_term[k] = before_2[k + 1];
            end
        end
    end

    always_ff @(posedge diff_clk) begin
        for (int k = 0; k < 4; k++) begin
            gradient[k] <= (plus_term[k] >= minus_term[k]) ? plus_term[k] - minus_term[k] : minus_term[k] - plus_term[k];
        end
    end

    // Form partial products of the squares
    // With g = 32 high + low and middle = high low, g^2 = {high^2, low^2} + (middle << 6).
    logic [3:0][9:0] high_square;
    logic [3:0][9:0] low_square;
    logic [3:0][9:0] middle;

    for (genvar k = 0; k < 4; k++) begin : g_part
        logic [4:0] high;
        logic [4:0] low;

        assign high = gradient[k][9:5];
        assign low = gradient[k][4:0];

        always_ff @(posedge part_clk) begin
            high_square[k] <= high * high;
            low_square[k] <= low * low;
            middle[k] <= high * low;
        end
    end

    // Finish the squares
    logic [3:0][19:0] square;

    always_ff @(posedge square_clk) begin
        for (int k = 0; k < 4; k++) begin
            square[k] <= {high_square[k], low_square[k]} + {4'd0, middle[k], 6'd0};
        end
    end

    // Sum the column and the history beside it
    // The history of an axis is read a clock before it shifts in this
    // column's sum, and the next step shifts it two clocks later at the
    // earliest, so the pre-sum always sees the three previous columns.
    logic [21:0]      column_sum;
    logic [23:0]      history_sum;
    logic [2:0][21:0] vertical_history;
    logic [2:0][21:0] horizontal_history;
    logic [23:0]      vertical_sum;
    logic [23:0]      horizontal_sum;

    // Add both histories and select after the adders to keep the axis flag
    // off the adder inputs.
    assign vertical_sum = 24'(vertical_history[0]) + 24'(vertical_history[1]) + 24'(vertical_history[2]);
    assign horizontal_sum = 24'(horizontal_history[0]) + 24'(horizontal_history[1]) + 24'(horizontal_history[2]);

    always_ff @(posedge column_clk) begin
        column_sum <= 22'(square[0]) + 22'(square[1]) + 22'(square[2]) + 22'(square[3]);
        history_sum <= square_x ? horizontal_sum : vertical_sum;
    end

    // Keep the three previous column sums of each axis
    // A fill step loads its own sum into the vertical history and zero into
    // the horizontal one. The oldest horizontal entry needs no fill because
    // the first window read after a fill is two steps later.

    always_ff @(posedge vertical_clk) begin
        if (vertical_en) begin
            vertical_history[0] <= column_sum;
            vertical_history[1] <= column_fill ? column_sum : vertical_history[0];
            vertical_history[2] <= column_fill ? column_sum : vertical_history[1];
        end
    end

    always_ff @(posedge horizontal_clk) begin
        if (horizontal_en) begin
            horizontal_history[0] <= column_sum;
            horizontal_history[1] <= column_fill ? column_sum : horizontal_history[0];
            horizontal_history[2] <= horizontal_history[1];
        end
    end

    // Sum the window
    // The window formed at a fill step still holds the previous row's
    // history, but no emitted point uses it.
    logic [23:0] window_sum;

    always_ff @(posedge window_clk) begin
        window_sum <= 24'(column_sum) + history_sum;
    end

    // Score the window
    // min(63, (S + 2^(k-1)) >> k) is computed as min(63, (R + 1) >> 1) with
    // R = 2S >> k, which also covers k = 0.
    logic [24:0] scaled;
    logic        saturated;
    logic [5:0]  score;

    assign scaled = {window_sum, 1'b0} >> cfg_conf_shift;
    assign saturated = (|scaled[24:7]) || (&scaled[6:0]);
    assign score = saturated ? 6'd63 : 6'((scaled[6:0] + 7'd1) >> 1);

    // Delay the scores by steps
    // The point of step c takes the vertical score of the window formed at
    // step c-4 and the horizontal one of step c-3.
    logic [4:0][5:0] vertical_score;
    logic [3:0][5:0] horizontal_score;

    always_ff @(posedge vertical_score_clk) begin
        if (window_valid && !window_x) begin
            vertical_score <= {vertical_score[3:0], score};
        end
    end

    always_ff @(posedge horizontal_score_clk) begin
        if (window_valid && window_x) begin
            horizontal_score <= {horizontal_score[2:0], score};
        end
    end

    // Queue pointers
    logic [GUIDE_BITS-1:0] guide_write;
    logic [SCORE_BITS-1:0] score_write;
    logic [GUIDE_BITS-1:0] point_read;

    always_ff @(posedge clk) begin
        if (rst) begin
            guide_write <= '0;
            score_write <= '0;
            point_read <= '0;
        end else begin
            if (emit_seen[0]) begin
                guide_write <= guide_write + 1'b1;
            end
            if (emit_seen[SCORE_AT-1]) begin
                score_write <= score_write + 1'b1;
            end
            if (emit_seen[EST_LAT-2]) begin
                point_read <= point_read + 1'b1;
            end
        end
    end

    // Queue the guide and the confidence
    logic [9:0] guide_queue [GUIDE_DEPTH];
    logic [5:0] score_queue [SCORE_DEPTH];
    logic [5:0] point_score;

    assign point_score = (vertical_score[4] < horizontal_score[3]) ? vertical_score[4] : horizontal_score[3];

    always_ff @(posedge guide_clk) begin
        if (emit_seen[0]) begin
            guide_queue[guide_write] <= guide_5;
        end
    end

    always_ff @(posedge score_clk) begin
        if (emit_seen[SCORE_AT-1]) begin
            score_queue[score_write] <= point_score;
        end
    end

    // Output registers
    always_ff @(posedge clk) begin
        if (rst) begin
            conf_valid <= 1'b0;
        end else begin
            conf_valid <= emit_seen[EST_LAT-2];
        end
    end

    always_ff @(posedge out_clk) begin
        if (emit_seen[EST_LAT-2]) begin
            conf_c <= score_queue[point_read[SCORE_BITS-1:0]];
            conf_guide <= guide_queue[point_read];
        end
    end

    // Check the step spacing
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(step_valid && step_seen[0]))
                else $error("conf_unit: steps in consecutive clocks");
        end
    end

endmodule
