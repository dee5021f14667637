// Diffusion lane

module diff_lane #(
    parameter int TAG_W = 8
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             test_en,
    input  logic             en_unit,
    input  logic             in_valid,
    input  logic [TAG_W-1:0] in_tag,
    input  logic [31:0]      c,
    input  logic [31:0]      n,
    input  logic [31:0]      s,
    input  logic [31:0]      w,
    input  logic [31:0]      e,
    input  logic [127:0]     range_table,
    input  logic [2:0]       range_shift,
    output logic             out_valid,
    output logic [TAG_W-1:0] out_tag,
    output logic [31:0]      out_pt
);

    localparam int STAGES = 10;
    localparam int FIRST_STEP = 7;
    localparam int CARRY_W = TAG_W + 16;
    localparam int SUM_W = 25;
    localparam int PRODUCT_ROWS = 40;
    localparam int TREE_LEVELS = 6;

    // Count the rows left after a number of 3:2 levels
    function automatic int tree_rows(int rows, int levels);
        int count;
        count = rows;
        for (int level = 0; level < levels; level++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    localparam int TREE_OUT = tree_rows(PRODUCT_ROWS, TREE_LEVELS);

    logic            lane_clk;
    logic [STAGES:1] valid;
    logic [STAGES:2] stage_clk;

    // Gate the lane root
    clock_gate u_unit_gate (
        .clk     (clk),
        .en      (en_unit),
        .test_en (test_en),
        .gclk    (lane_clk)
    );

    // Advance the valids on the parent clock
    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
        end else begin
            valid <= {valid[STAGES-1:1], in_valid};
        end
    end

    // Gate each stage on the valid before it
    for (genvar i = 2; i <= STAGES; i++) begin : g_stage_gate
        clock_gate u_gate (
            .clk     (lane_clk),
            .en      (valid[i-1]),
            .test_en (test_en),
            .gclk    (stage_clk[i])
        );
    end

    // Stage 1: operand registers
    // These sit behind the root gate only, because in_valid is not known to
    // come from a flop and so must not drive a gate enable.
    logic [4:0][31:0] point_s1;
    logic [TAG_W-1:0] tag_s1;

    always_ff @(posedge lane_clk) begin
        point_s1 <= {e, w, s, n, c};
        tag_s1 <= in_tag;
    end

    // Stage 2: range table index
    logic [4:0][9:0]  guide_s1;
    logic [4:0][5:0]  conf_s1;
    logic [4:0][15:0] shift_s1;
    logic [4:1][3:0]  index_next;
    logic [4:1][3:0]  index_s2;
    logic [4:0][5:0]  conf_s2;
    logic [4:0][15:0] shift_s2;
    logic [9:0]       guide_s2;
    logic [TAG_W-1:0] tag_s2;

    for (genvar k = 0; k <= 4; k++) begin : g_unpack
        assign guide_s1[k] = point_s1[k][31:22];
        assign conf_s1[k] = point_s1[k][21:16];
        assign shift_s1[k] = point_s1[k][15:0];
    end

    for (genvar k = 1; k <= 4; k++) begin : g_index
        logic [10:0] ahead;
        logic [9:0]  behind;
        logic [9:0]  ahead_scaled;
        logic [9:0]  behind_scaled;
        logic [3:0]  ahead_index;
        logic [3:0]  behind_index;

        // Take both guide differences to the centre
        assign ahead = {1'b0, guide_s1[k]} - {1'b0, guide_s1[0]};
        assign behind = guide_s1[0] - guide_s1[k];

        // Scale and clamp both before the sign is known
        // The sign then only picks one of two indices, which keeps the
        // shifter off the end of the borrow chain.
        assign ahead_scaled = ahead[9:0] >> range_shift;
        assign behind_scaled = behind >> range_shift;
        assign ahead_index = (|ahead_scaled[9:4]) ? 4'd15 : ahead_scaled[3:0];
        assign behind_index = (|behind_scaled[9:4]) ? 4'd15 : behind_scaled[3:0];
        assign index_next[k] = ahead[10] ? behind_index : ahead_index;
    end

    always_ff @(posedge stage_clk[2]) begin
        index_s2 <= index_next;
        conf_s2 <= conf_s1;
        shift_s2 <= shift_s1;
        guide_s2 <= guide_s1[0];
        tag_s2 <= tag_s1;
    end

    // Stage 3: range table entries
    // The centre always reads entry 0, which comes straight from the static
    // table and needs no register.
    logic [15:0][7:0] range_entry;
    logic [4:1][7:0]  entry_next;
    logic [4:0][7:0]  entry_s3;
    logic [4:1][7:0]  entry_q;
    logic [4:0][5:0]  conf_s3;
    logic [4:0][15:0] shift_s3;
    logic [9:0]       guide_s3;
    logic [TAG_W-1:0] tag_s3;

    assign range_entry = range_table;

    for (genvar k = 1; k <= 4; k++) begin : g_entry
        assign entry_next[k] = range_entry[index_s2[k]];
    end

    always_ff @(posedge stage_clk[3]) begin
        entry_q <= entry_next;
        conf_s3 <= conf_s2;
        shift_s3 <= shift_s2;
        guide_s3 <= guide_s2;
        tag_s3 <= tag_s2;
    end

    assign entry_s3 = {entry_q, range_entry[0]};

    // Stage 4: weights
    // With every weight zero the centre weight is forced to 1. The divider
    // then returns the old centre value, so den = 0 needs no bypass.
    logic [4:0][13:0]   weight_next;
    logic [4:0]         weight_zero;
    logic [13:0]        centre_weight;
    logic [4:0][13:0]   weight_s4;
    logic [4:0][15:0]   shift_s4;
    logic [CARRY_W-1:0] carry_s4;
    logic [CARRY_W-1:0] carry [4:STAGES];

    for (genvar k = 0; k <= 4; k++) begin : g_weight
        logic [5:0][13:0] row;

        // Add the entry once per confidence bit
        for (genvar j = 0; j <= 5; j++) begin : g_row
            assign row[j] = conf_s3[k][j] ? (14'(entry_s3[k]) << j) : 14'd0;
        end

        assign weight_next[k] = row[0] + row[1] + row[2] + row[3] + row[4] + row[5];
        assign weight_zero[k] = (entry_s3[k] == 8'd0) || (conf_s3[k] == 6'd0);
    end

    assign centre_weight = {weight_next[0][13:1], weight_next[0][0] | (&weight_zero)};

    always_ff @(posedge stage_clk[4]) begin
        weight_s4 <= {weight_next[4:1], centre_weight};
        shift_s4 <= shift_s3;
        carry_s4 <= {tag_s3, guide_s3, conf_s3[0]};
    end

    assign carry[4] = carry_s4;

    // Stage 5: partial products and weight sum
    // Each axis sums w times (a + 128) over the five points. The products
    // stay in carry-save form, four rows per axis, across the register.
    logic [1:0][TREE_OUT-1:0][SUM_W-1:0] tree_next;
    logic [1:0][TREE_OUT-1:0][SUM_W-1:0] tree_s5;
    logic [16:0]                         den_next;
    logic [16:0]                         den_s5;

    for (genvar a = 0; a <= 1; a++) begin : g_tree
        logic [PRODUCT_ROWS-1:0][SUM_W-1:0] partial;

        // Form one row per weight and shift bit
        for (genvar k = 0; k <= 4; k++) begin : g_point
            logic [7:0] biased;

            assign biased = {~shift_s4[k][8*a+7], shift_s4[k][8*a+6:8*a]};

            for (genvar j = 0; j <= 7; j++) begin : g_row
                assign partial[8*k+j] = biased[j] ? (SUM_W'(weight_s4[k]) << j) : '0;
            end
        end

        // Compress the rows three to two per level
        for (genvar l = 0; l < TREE_LEVELS; l++) begin : g_level
            localparam int IN_ROWS = tree_rows(PRODUCT_ROWS, l);
            localparam int OUT_ROWS = tree_rows(PRODUCT_ROWS, l + 1);
            localparam int GROUPS = IN_ROWS / 3;

            logic [IN_ROWS-1:0][SUM_W-1:0]  in_rows;
            logic [OUT_ROWS-1:0][SUM_W-1:0] out_rows;

            if (l == 0) begin : g_first
                assign in_rows = partial;
            end else begin : g_next
                assign in_rows = g_level[l-1].out_rows;
            end

            for (genvar g = 0; g < GROUPS; g++) begin : g_group
                logic [SUM_W-1:0] x;
                logic [SUM_W-1:0] y;
                logic [SUM_W-1:0] z;

                assign x = in_rows[3*g];
                assign y = in_rows[3*g+1];
                assign z = in_rows[3*g+2];
                assign out_rows[2*g] = x ^ y ^ z;
                assign out_rows[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
            end

            for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
                assign out_rows[r-GROUPS] = in_rows[r];
            end
        end

        assign tree_next[a] = g_level[TREE_LEVELS-1].out_rows;
    end

    assign den_next = 17'(weight_s4[0]) + 17'(weight_s4[1]) + 17'(weight_s4[2]) + 17'(weight_s4[3]) + 17'(weight_s4[4]);

    always_ff @(posedge stage_clk[5]) begin
        tree_s5 <= tree_next;
        den_s5 <= den_next;
    end

    // Stage 6: dividends and divisor multiples
    // Adding half of den rounds the quotient to nearest, because
    // floor((2 num + den) / (2 den)) = floor((num + floor(den / 2)) / den).
    logic [1:0][SUM_W-1:0] dividend_next;
    logic [1:0][SUM_W-1:0] dividend_s6;
    logic [16:0]           den_s6;
    logic [18:0]           triple_s6;
    logic [1:0][SUM_W-1:0] work [FIRST_STEP-1:STAGES-1];
    logic [16:0]           den_q [FIRST_STEP-1:STAGES-1];
    logic [18:0]           triple_q [FIRST_STEP-1:STAGES-1];

    for (genvar a = 0; a <= 1; a++) begin : g_dividend
        assign dividend_next[a] = tree_s5[a][0] + tree_s5[a][1] + tree_s5[a][2] + tree_s5[a][3] + SUM_W'(den_s5[16:1]);
    end

    always_ff @(posedge stage_clk[6]) begin
        dividend_s6 <= dividend_next;
        den_s6 <= den_s5;
        triple_s6 <= 19'(den_s5) + {1'b0, den_s5, 1'b0};
    end

    assign work[FIRST_STEP-1] = dividend_s6;
    assign den_q[FIRST_STEP-1] = den_s6;
    assign triple_q[FIRST_STEP-1] = triple_s6;

    // Stages 7 to 10: radix-4 restoring division
    // The weighted mean lies within the shifts' own range, so the dividend is
    // below 256 den, every partial remainder is below den, and the quotient
    // never needs a clamp.
    logic [1:0][SUM_W-1:0] step_next [FIRST_STEP:STAGES];

    for (genvar i = FIRST_STEP; i <= STAGES; i++) begin : g_divide
        for (genvar a = 0; a <= 1; a++) begin : g_axis
            logic [SUM_W-1:0] current;
            logic [18:0]      partial;
            logic [19:0]      trial_once;
            logic [19:0]      trial_twice;
            logic [19:0]      trial_thrice;
            logic [16:0]      remainder;
            logic [1:0]       digit;
            logic             short_once;
            logic             short_twice;
            logic             short_thrice;

            // Bring down the next two dividend bits
            assign current = work[i-1][a];
            assign partial = {current[24:8], current[7:6]};

            // Try one, two and three times the divisor in parallel
            assign trial_once = 20'(partial) - 20'(den_q[i-1]);
            assign trial_twice = 20'(partial) - {2'b0, den_q[i-1], 1'b0};
            assign trial_thrice = 20'(partial) - 20'(triple_q[i-1]);

            // Keep the largest difference that is not negative
            assign short_once = trial_once[19];
            assign short_twice = trial_twice[19];
            assign short_thrice = trial_thrice[19];
            assign digit = {~short_twice, ~short_thrice | (short_twice & ~short_once)};
            assign remainder = ~short_thrice ? trial_thrice[16:0] : ~short_twice ? trial_twice[16:0] : ~short_once ? trial_once[16:0] : partial[16:0];

            assign step_next[i][a] = {remainder, current[5:0], digit};
        end

        if (i < STAGES) begin : g_step
            logic [1:0][SUM_W-1:0] work_stage;
            logic [16:0]           den_stage;
            logic [18:0]           triple_stage;

            always_ff @(posedge stage_clk[i]) begin
                work_stage <= step_next[i];
                den_stage <= den_q[i-1];
                triple_stage <= triple_q[i-1];
            end

            assign work[i] = work_stage;
            assign den_q[i] = den_stage;
            assign triple_q[i] = triple_stage;
        end
    end

    // Stage 10: results
    // Flip the quotient's top bit to remove the bias of 128.
    logic [7:0] sx_out;
    logic [7:0] sy_out;
    logic [7:0] quotient_x;
    logic [7:0] quotient_y;

    assign quotient_x = step_next[STAGES][0][7:0];
    assign quotient_y = step_next[STAGES][1][7:0];

    always_ff @(posedge stage_clk[STAGES]) begin
        sx_out <= {~quotient_x[7], quotient_x[6:0]};
        sy_out <= {~quotient_y[7], quotient_y[6:0]};
    end

    // Carry tag, guide and confidence
    for (genvar i = 5; i <= STAGES; i++) begin : g_carry
        logic [CARRY_W-1:0] carry_q;

        always_ff @(posedge stage_clk[i]) begin
            carry_q <= carry[i-1];
        end

        assign carry[i] = carry_q;
    end

    assign out_valid = valid[STAGES];
    assign out_tag = carry[STAGES][CARRY_W-1 -: TAG_W];
    assign out_pt = {carry[STAGES][15:0], sy_out, sx_out};

endmodule
