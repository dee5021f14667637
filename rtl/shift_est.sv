// Shift estimator

module shift_est
    import qpd_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         test_en,
    input  logic         step_valid,
    input  logic [511:0] step_col,
    input  logic         step_fill,
    input  logic         step_emit,
    input  logic         step_sof,
    input  logic         step_eol,
    input  logic         step_eof,
    output logic         est_valid,
    output logic [7:0]   est_sx,
    output logic [7:0]   est_sy,
    output logic         est_sof,
    output logic         est_eol,
    output logic         est_eof,
    output logic         busy
);

    // Stage loads, counted in clocks after the step
    // Steps come at most every other clock, so the two axes share one
    // datapath from the differences on. Each of those stages takes y in its
    // first clock and x in its second. The y terms go first because their
    // operands are not held past the step's second clock. The result is read
    // in the clock after ST_OUT, which must be EST_LAT.
    localparam int ST_WINDOW = 1;
    localparam int ST_DIFF = 2;
    localparam int ST_VY = 3;
    localparam int ST_HX = 4;
    localparam int ST_COST = 4;
    localparam int ST_GROUP = 5;
    localparam int ST_BEST = 6;
    localparam int ST_SLOPE = 7;
    localparam int ST_DIVIDE = 8;
    localparam int STEPS = 5;
    localparam int ST_SHIFT = ST_DIVIDE + STEPS + 1;
    localparam int ST_OUT = ST_SHIFT + 1;

    // A candidate and the costs beside it
    typedef struct packed {
        logic [13:0]       cost;
        logic [13:0]       minus;
        logic [13:0]       plus;
        logic signed [3:0] d;
    } candidate_t;

    // Pick the lowest of three, preferring the earlier on a tie
    function automatic candidate_t pick3(candidate_t first, candidate_t second, candidate_t third);
        logic first_wins;
        logic second_wins;

        first_wins = (first.cost <= second.cost) && (first.cost <= third.cost);
        second_wins = (second.cost < first.cost) && (second.cost <= third.cost);
        if (first_wins) begin
            return first;
        end
        if (second_wins) begin
            return second;
        end
        return third;
    endfunction

    // Split |a - b| into a magnitude and a carry to add back
    // a + ~b is a - b - 1. Where a > b the difference is that plus one, and
    // elsewhere its complement is b - a, so one adder serves both signs.
    function automatic logic [10:0] split_diff(logic [9:0] a, logic [9:0] b);
        logic [10:0] sum;

        sum = {1'b0, a} + {1'b0, ~b};
        return {sum[10], sum[9:0] ^ {10{~sum[10]}}};
    endfunction

    // Valid chains on the parent clock
    // Every step runs the window, difference and history stages. Only
    // emitting steps run the rest.
    logic [ST_HX:1]              valid;
    logic [EST_LAT:1]            emit;
    logic                        diff_en;
    logic [ST_SHIFT:ST_COST]     pair_en;
    logic                        unit_en;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
            emit <= '0;
            diff_en <= 1'b0;
            pair_en <= '0;
            unit_en <= 1'b1;
            busy <= 1'b0;
        end else begin
            valid <= {valid[ST_HX-1:1], step_valid};
            emit <= {emit[EST_LAT-1:1], step_valid && step_emit};
            diff_en <= valid[ST_DIFF-1] || valid[ST_DIFF];
            for (int k = ST_COST; k <= ST_SHIFT; k++) begin
                pair_en[k] <= emit[k-1] || emit[k];
            end
            unit_en <= step_valid || (|valid) || (|emit[ST_OUT-1:1]);
            busy <= step_valid || (|valid) || (|emit);
        end
    end

    assign est_valid = emit[EST_LAT];

    // Gate the unit and every stage
    // The stage registers have no load enable and take every edge of their
    // gated clock, so each group enable must stay exactly the valid flop of
    // its stage. With test_en high the function is lost.
    logic                    unit_clk;
    logic                    window_clk;
    logic                    diff_clk;
    logic                    hx_clk;
    logic                    vy_clk;
    logic                    out_clk;
    logic [ST_SHIFT:ST_COST] stage_clk;

    clock_gate u_unit_gate (
        .clk     (clk),
        .en      (unit_en),
        .test_en (test_en),
        .gclk    (unit_clk)
    );

    clock_gate u_window_gate (
        .clk     (unit_clk),
        .en      (valid[ST_WINDOW]),
        .test_en (test_en),
        .gclk    (window_clk)
    );

    clock_gate u_diff_gate (
        .clk     (unit_clk),
        .en      (diff_en),
        .test_en (test_en),
        .gclk    (diff_clk)
    );

    clock_gate u_hx_gate (
        .clk     (unit_clk),
        .en      (valid[ST_HX]),
        .test_en (test_en),
        .gclk    (hx_clk)
    );

    clock_gate u_vy_gate (
        .clk     (unit_clk),
        .en      (valid[ST_VY]),
        .test_en (test_en),
        .gclk    (vy_clk)
    );

    for (genvar k = ST_COST; k <= ST_SHIFT; k++) begin : g_stage_gate
        clock_gate u_gate (
            .clk     (unit_clk),
            .en      (pair_en[k]),
            .test_en (test_en),
            .gclk    (stage_clk[k])
        );
    end

    clock_gate u_out_gate (
        .clk     (unit_clk),
        .en      (emit[ST_OUT]),
        .test_en (test_en),
        .gclk    (out_clk)
    );

    // Window
    // The step's column is held by the row store for a cycle after the step,
    // so it is taken here one clock late. Left keeps columns c-8..c and right
    // c-4..c, newest first. Top and bottom are the new column only.
    // The first point of a row is emitted five steps after the fill, so a fill
    // writes only the entries that can still reach that point's window.
    logic [8:0][3:0][9:0] left_win;
    logic [4:0][3:0][9:0] right_win;
    logic [11:0][9:0]     top_col;
    logic [3:0][9:0]      bottom_col;
    logic [3:0][9:0]      left_new;
    logic [3:0][9:0]      right_new;
    logic                 fill_w;
    logic [2:0]           marks_w;

    assign left_new = step_col[159:120];
    assign right_new = step_col[239:200];

    always_ff @(posedge window_clk) begin
        left_win <= step_fill ? {left_win[7:6], {7{left_new}}} : {left_win[7:0], left_new};
        right_win <= step_fill ? {right_win[3:2], {3{right_new}}} : {right_win[3:0], right_new};
        top_col <= step_col[119:0];
        bottom_col <= step_col[319:280];
        fill_w <= step_fill;
        marks_w <= {step_sof, step_eol, step_eof};
    end

    // Absolute differences, y then x
    // Horizontal terms belong to right column c-4 against left columns
    // c-8..c. Vertical terms belong to column c, with the top sample of row
    // y+j+d at index j+d+6 for j = -2..1.
    logic [8:0][3:0][9:0]  minuend;
    logic [3:0][9:0]       subtrahend;
    logic [8:0][3:0][10:0] diff_next;
    logic [8:0][3:0][10:0] diff;
    logic                  fill_d;
    logic [2:0]            marks_d;

    for (genvar j = 0; j < 4; j++) begin : g_operand
        assign subtrahend[j] = valid[ST_DIFF+1] ? right_win[4][j] : bottom_col[j];

        for (genvar d = 0; d < 9; d++) begin : g_candidate
            assign minuend[d][j] = valid[ST_DIFF+1] ? left_win[8-d][j] : top_col[j+d];
            assign diff_next[d][j] = split_diff(minuend[d][j], subtrahend[j]);
        end
    end

    always_ff @(posedge diff_clk) begin
        diff <= diff_next;
        fill_d <= fill_w;
        marks_d <= marks_w;
    end

    // Column costs into the histories
    // Horizontal entry m holds right column c-4-m, vertical entry m column
    // c-m. Vertical entries 1 and 2 take the fill step's column, which
    // replicates the stripe's left edge. The horizontal entries need no fill
    // because the window registers have replicated it already.
    logic [8:0][11:0]      column;
    logic [3:0][8:0][11:0] hx_hist;
    logic [7:0][8:0][11:0] vy_hist;
    logic [2:0]            marks_h;

    // Sum each column in carry-save form
    // The four split carries ride in the free low bits of the carry words, so
    // only one carry-propagate adder is left. Carry bits above bit 11 are
    // dropped because the column sum is at most 4092.
    for (genvar d = 0; d < 9; d++) begin : g_column
        logic [3:0][9:0] magnitude;
        logic [3:0]      carry;
        logic [9:0]      sum_first;
        logic [10:0]     carry_first;
        logic [10:0]     sum_second;
        logic [11:0]     carry_second;
        logic [11:0]     sum_third;
        logic [11:0]     carry_third;

        for (genvar j = 0; j < 4; j++) begin : g_split
            assign magnitude[j] = diff[d][j][9:0];
            assign carry[j] = diff[d][j][10];
        end

        // Compress three magnitudes
        assign sum_first = magnitude[0] ^ magnitude[1] ^ magnitude[2];
        assign carry_first = {(magnitude[0] & magnitude[1]) | (magnitude[0] & magnitude[2]) | (magnitude[1] & magnitude[2]), carry[0]};

        // Compress the fourth magnitude
        assign sum_second = {1'b0, sum_first} ^ carry_first ^ {1'b0, magnitude[3]};
        assign carry_second = {({1'b0, sum_first} & carry_first) | ({1'b0, sum_first} & {1'b0, magnitude[3]}) | (carry_first & {1'b0, magnitude[3]}), carry[1]};

        // Add the third carry at bit 0
        assign sum_third = {1'b0, sum_second} ^ carry_second ^ {11'd0, carry[2]};
        assign carry_third = {11'(({1'b0, sum_second} & carry_second) | (carry_second & {11'd0, carry[2]}) | ({1'b0, sum_second} & {11'd0, carry[2]})), carry[3]};

        // Resolve the carries
        assign column[d] = sum_third + carry_third;
    end

    always_ff @(posedge hx_clk) begin
        hx_hist <= {hx_hist[2:0], column};
    end

    always_ff @(posedge vy_clk) begin
        vy_hist <= fill_d ? {vy_hist[6:2], {3{column}}} : {vy_hist[6:0], column};
        marks_h <= marks_d;
    end

    // Window costs, y then x
    logic [8:0][3:0][11:0] term;
    logic [8:0][13:0]      cost_next;
    logic [8:0][13:0]      cost;
    logic [2:0]            marks_c;

    for (genvar d = 0; d < 9; d++) begin : g_cost
        for (genvar m = 0; m < 4; m++) begin : g_term
            assign term[d][m] = emit[ST_COST+1] ? hx_hist[m][d] : vy_hist[m+4][d];
        end

        assign cost_next[d] = 14'(term[d][0]) + 14'(term[d][1]) + 14'(term[d][2]) + 14'(term[d][3]);
    end

    always_ff @(posedge stage_clk[ST_COST]) begin
        cost <= cost_next;
        marks_c <= marks_h;
    end

    // Arg-min, first round
    // Groups {0, -1, +1}, {-2, +2, -3} and {+3, -4, +4} follow the tie order,
    // so every group outranks the next and the second round needs no ranks.
    candidate_t [8:0] candidate;
    candidate_t [2:0] group_best;
    logic [2:0]       marks_g;

    for (genvar i = 0; i < 9; i++) begin : g_candidate
        assign candidate[i].cost = cost[i];
        assign candidate[i].minus = (i == 0) ? 14'd0 : cost[(i == 0) ? 0 : i-1];
        assign candidate[i].plus = (i == 8) ? 14'd0 : cost[(i == 8) ? 8 : i+1];
        assign candidate[i].d = 4'(i - 4);
    end

    always_ff @(posedge stage_clk[ST_GROUP]) begin
        group_best[0] <= pick3(candidate[4], candidate[3], candidate[5]);
        group_best[1] <= pick3(candidate[2], candidate[6], candidate[1]);
        group_best[2] <= pick3(candidate[7], candidate[0], candidate[8]);
        marks_g <= marks_c;
    end

    // Arg-min, second round
    candidate_t best;
    logic [2:0] marks_b;

    always_ff @(posedge stage_clk[ST_BEST]) begin
        best <= pick3(group_best[0], group_best[1], group_best[2]);
        marks_b <= marks_g;
    end

    // Cost rises on each side of the minimum
    logic [13:0]       rise_minus;
    logic [13:0]       rise_plus;
    logic              at_end;
    logic signed [3:0] best_d_s;
    logic [2:0]        marks_s;

    always_ff @(posedge stage_clk[ST_SLOPE]) begin
        rise_minus <= best.minus - best.cost;
        rise_plus <= best.plus - best.cost;
        at_end <= (best.d == -4'sd4) || (best.d == 4'sd4);
        best_d_s <= best.d;
        marks_s <= marks_b;
    end

    // Parabola quotient
    // With a = C(d*-1) - C(d*) and b = C(d*+1) - C(d*), the offset plus 8 is
    // floor((33 a + b) / (2 (a + b))), which lies in 0..16.
    logic [19:0] dividend_s;
    logic [15:0] divisor_s;
    logic        flat_s;
    logic [3:0]  best_d_v;
    logic [2:0]  marks_v;

    always_ff @(posedge stage_clk[ST_DIVIDE]) begin
        dividend_s <= {rise_minus, 5'd0} + 20'(rise_minus) + 20'(rise_plus);
        divisor_s <= {15'(rise_minus) + 15'(rise_plus), 1'b0};
        flat_s <= at_end || ((rise_minus == 14'd0) && (rise_plus == 14'd0));
        best_d_v <= best_d_s;
        marks_v <= marks_s;
    end

    // Restoring division, one quotient bit per stage from bit 4 down
    // Before the step for bit b the remainder is below 2^(b+1) times the
    // divisor, so only its bits 16+b..b take part in the subtraction.
    logic [19:0] remainder [0:STEPS];
    logic [15:0] divisor [0:STEPS];
    logic [4:0]  quotient [0:STEPS];
    logic        flat [0:STEPS];
    logic [3:0]  best_d [0:STEPS];
    logic [2:0]  marks [0:STEPS];

    assign remainder[0] = dividend_s;
    assign divisor[0] = divisor_s;
    assign quotient[0] = '0;
    assign flat[0] = flat_s;
    assign best_d[0] = best_d_v;
    assign marks[0] = marks_v;

    for (genvar i = 1; i <= STEPS; i++) begin : g_divide
        localparam int BIT = STEPS - i;
        localparam int TOP = (BIT == 4) ? 19 : 16 + BIT;

        logic [19:0] current;
        logic [17:0] trial;
        logic [19:0] reduced;
        logic [19:0] remainder_q;
        logic [15:0] divisor_q;
        logic [4:0]  quotient_q;
        logic        flat_q;
        logic [3:0]  best_d_q;
        logic [2:0]  marks_q;

        // Subtract the shifted divisor where it fits
        assign current = remainder[i-1];
        assign trial = 18'(current[TOP:BIT]) - 18'(divisor[i-1]);

        if (BIT == 0) begin : g_last
            assign reduced = 20'(trial[16:0]);
        end else begin : g_inner
            assign reduced = 20'({trial[16:0], current[BIT-1:0]});
        end

        always_ff @(posedge stage_clk[ST_DIVIDE+i]) begin
            remainder_q <= trial[17] ? current : reduced;
            quotient_q <= quotient[i-1] | (5'(!trial[17]) << BIT);
            divisor_q <= divisor[i-1];
            flat_q <= flat[i-1];
            best_d_q <= best_d[i-1];
            marks_q <= marks[i-1];
        end

        assign remainder[i] = remainder_q;
        assign divisor[i] = divisor_q;
        assign quotient[i] = quotient_q;
        assign flat[i] = flat_q;
        assign best_d[i] = best_d_q;
        assign marks[i] = marks_q;
    end

    // Shift in sixteenths
    // The offset is forced to zero at d* = +-4 and for a flat minimum.
    logic [7:0] shift;
    logic [2:0] marks_f;

    always_ff @(posedge stage_clk[ST_SHIFT]) begin
        shift <= {best_d[STEPS], 4'd0} + 8'(flat[STEPS] ? 5'd8 : quotient[STEPS]) - 8'd8;
        marks_f <= marks[STEPS];
    end

    // Output registers
    // The y result is held here while the x result reaches the shift register.
    always_ff @(posedge out_clk) begin
        est_sy <= shift;
        {est_sof, est_eol, est_eof} <= marks_f;
    end

    assign est_sx = shift;

    // Check the step spacing that the shared datapath needs
    always_ff @(posedge clk) begin
        if (!rst && step_valid) begin
            assert (!valid[ST_WINDOW]);
        end
    end

endmodule
