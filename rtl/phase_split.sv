// Phase splitter

module phase_split (
    input  logic        clk,
    input  logic        rst,
    input  logic        test_en,
    input  logic        cell_valid,
    input  logic [39:0] cell_data,
    input  logic [7:0]  cell_col,
    input  logic        cell_row_odd,
    input  logic        cell_last_row,
    output logic        cell_ready,
    input  logic [8:0]  cfg_width,
    output logic        app_valid,
    input  logic        app_ready,
    output logic [5:0]  app_q,
    output logic [99:0] app_data,
    output logic        app_first_row,
    output logic        app_last_row,
    output logic        app_last_pair,
    output logic        busy
);

    // Append FIFO depth. Credits are taken when the cell that completes a beat
    // is accepted, so the input stops before the FIFO can overflow.
    localparam int DEPTH = 4;

    // One append beat
    typedef struct packed {
        logic        last_pair;
        logic        last_row;
        logic        first_row;
        logic [5:0]  q;
        logic [99:0] data;
    } beat_t;

    logic        unit_en;
    logic        unit_clk;
    logic        accept;
    logic        beat_cell;
    logic        pop;
    logic        push;
    logic [2:0]  used;
    logic [2:0]  used_next;
    logic        busy_next;

    assign accept = cell_valid && cell_ready;
    assign beat_cell = cell_row_odd && (cell_col[1:0] == 2'd3);
    assign pop = app_valid && app_ready;
    assign used_next = used + 3'(accept && beat_cell) - 3'(pop);

    // Stage valids and the tags they decode
    logic             cell_taken;
    logic             pair_done;
    logic             odd_pair;
    logic             point_valid;
    logic             even_point;
    logic             read_issued;
    logic             read_back;
    logic             write_issued;
    logic             first_row;
    logic             odd_point;
    logic [7:0]       column_b;
    logic             row_odd_b;
    logic [6:0]       grid_x_c;

    assign push = odd_point;

    // Work still held anywhere in the unit
    assign busy_next = accept || cell_taken || pair_done || point_valid || (used_next != 3'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            cell_ready <= 1'b0;
            used <= 3'd0;
            busy <= 1'b0;
            unit_en <= 1'b1;
            odd_point <= 1'b0;
            cell_taken <= 1'b0;
            pair_done <= 1'b0;
            odd_pair <= 1'b0;
            point_valid <= 1'b0;
            even_point <= 1'b0;
            read_issued <= 1'b0;
            read_back <= 1'b0;
            write_issued <= 1'b0;
        end else begin
            cell_ready <= (used_next < 3'(DEPTH)) && (cell_valid || busy_next);
            used <= used_next;
            busy <= busy_next;
            unit_en <= cell_valid || busy_next;
            odd_point <= odd_pair && grid_x_c[0];
            cell_taken <= accept;
            pair_done <= cell_taken && column_b[0];
            odd_pair <= cell_taken && column_b[0] && row_odd_b;
            point_valid <= odd_pair;
            even_point <= odd_pair && !grid_x_c[0];
            read_issued <= accept && cell_row_odd && !cell_col[0];
            read_back <= read_issued;
            write_issued <= cell_taken && column_b[0] && !row_odd_b;
        end
    end

    // Unit gate
    clock_gate u_unit_gate (
        .clk     (clk),
        .en      (unit_en),
        .test_en (test_en),
        .gclk    (unit_clk)
    );

    // Group gates
    logic cell_clk;
    logic pair_clk;
    logic read_clk;
    logic point_clk;
    logic low_clk;
    logic fifo_clk;

    clock_gate u_cell_gate (
        .clk     (unit_clk),
        .en      (cell_valid),
        .test_en (test_en),
        .gclk    (cell_clk)
    );

    clock_gate u_pair_gate (
        .clk     (unit_clk),
        .en      (cell_taken),
        .test_en (test_en),
        .gclk    (pair_clk)
    );

    clock_gate u_read_gate (
        .clk     (unit_clk),
        .en      (read_back),
        .test_en (test_en),
        .gclk    (read_clk)
    );

    clock_gate u_point_gate (
        .clk     (unit_clk),
        .en      (odd_pair),
        .test_en (test_en),
        .gclk    (point_clk)
    );

    clock_gate u_low_gate (
        .clk     (unit_clk),
        .en      (even_point),
        .test_en (test_en),
        .gclk    (low_clk)
    );

    clock_gate u_fifo_gate (
        .clk     (unit_clk),
        .en      (odd_point),
        .test_en (test_en),
        .gclk    (fifo_clk)
    );

    // Sum sub-pixel pairs of the cell
    // Phase sums are kept in the order L, R, T, B.
    logic [9:0]       top_left;
    logic [9:0]       top_right;
    logic [9:0]       bottom_left;
    logic [9:0]       bottom_right;
    logic [3:0][10:0] cell_sums;
    logic             last_row_b;
    logic [6:0]       read_address;

    assign top_left = cell_data[9:0];
    assign top_right = cell_data[19:10];
    assign bottom_left = cell_data[29:20];
    assign bottom_right = cell_data[39:30];

    always_ff @(posedge cell_clk) begin
        cell_sums[0] <= 11'(top_left) + 11'(bottom_left);
        cell_sums[1] <= 11'(top_right) + 11'(bottom_right);
        cell_sums[2] <= 11'(top_left) + 11'(top_right);
        cell_sums[3] <= 11'(bottom_left) + 11'(bottom_right);
        column_b <= cell_col;
        row_odd_b <= cell_row_odd;
        last_row_b <= cell_last_row;
        read_address <= cell_col[7:1];
    end

    // Add the two cells of a grid column
    logic [3:0][11:0] pair_sums;
    logic             last_row_c;

    always_ff @(posedge pair_clk) begin
        if (cell_taken) begin
            for (int k = 0; k < 4; k++) begin
                pair_sums[k] <= 12'(cell_sums[k]) + (column_b[0] ? pair_sums[k] : 12'd0);
            end
            grid_x_c <= column_b[7:1];
            last_row_c <= last_row_b;
        end
    end

    // Pair-sum memory
    // The even row's sums are written at the grid column. The odd row reads
    // the column at its even cell, two clocks before the sum of its odd cell
    // is ready, and the read data is held in read_sums until then.
    logic [63:0]      read_word;
    logic [3:0][11:0] read_sums;

    sram_pair u_pair (
        .clk   (clk),
        .wen   (write_issued),
        .waddr (grid_x_c),
        .wdata ({16'd0, pair_sums}),
        .ren   (read_issued),
        .raddr (read_address),
        .rdata (read_word)
    );

    always_ff @(posedge read_clk) begin
        if (read_back) begin
            read_sums <= read_word[47:0];
        end
    end

    // Add the two rows of a grid point
    logic [3:0][12:0] point_sums;
    logic [5:0]       pair_d;
    logic             last_row_d;

    always_ff @(posedge point_clk) begin
        for (int k = 0; k < 4; k++) begin
            point_sums[k] <= 13'(pair_sums[k]) + 13'(read_sums[k]);
        end
        pair_d <= grid_x_c[6:1];
        last_row_d <= last_row_c;
    end

    // Narrow to 10-bit samples
    // Sums of 8 sub-pixels stay below 8188 and of 16 below 16376 after the
    // rounding term, so the results never exceed 1023 and need no clamp.
    logic [13:0] luma_sum;
    logic [49:0] column_word;

    assign luma_sum = 14'(point_sums[0]) + 14'(point_sums[1]) + 14'd8;
    assign column_word = {
        luma_sum[13:4],
        10'((point_sums[3] + 13'd4) >> 3),
        10'((point_sums[1] + 13'd4) >> 3),
        10'((point_sums[2] + 13'd4) >> 3),
        10'((point_sums[0] + 13'd4) >> 3)
    };

    // Hold the even column of the pair
    logic [49:0] low_column;

    always_ff @(posedge low_clk) begin
        if (even_point) begin
            low_column <= column_word;
        end
    end

    // Form the beat
    logic [5:0] last_q;
    beat_t      beat_in;

    assign last_q = 6'(cfg_width[8:2] - 7'd1);
    assign beat_in.data = {column_word, low_column};
    assign beat_in.q = pair_d;
    assign beat_in.first_row = first_row;
    assign beat_in.last_row = last_row_d;
    assign beat_in.last_pair = pair_d == last_q;

    // Track the first grid row of a stripe
    always_ff @(posedge clk) begin
        if (rst) begin
            first_row <= 1'b1;
        end else if (push && beat_in.last_pair) begin
            first_row <= last_row_d;
        end
    end

    // Append FIFO
    // A beat is written at the write pointer and read through a mux at the
    // read pointer, so app_ready only moves a pointer and never reaches the
    // 400 storage flops.
    localparam int POINTER_BITS = $clog2(DEPTH);

    beat_t                   entry [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [2:0]              fill;
    logic [2:0]              fill_next;

    assign fill_next = fill + 3'(push) - 3'(pop);

    always_ff @(posedge fifo_clk) begin
        if (push) begin
            entry[write_pointer] <= beat_in;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer <= '0;
            fill <= 3'd0;
            app_valid <= 1'b0;
        end else begin
            write_pointer <= write_pointer + POINTER_BITS'(push);
            read_pointer <= read_pointer + POINTER_BITS'(pop);
            fill <= fill_next;
            app_valid <= fill_next != 3'd0;
        end
    end

    beat_t head;

    assign head = entry[read_pointer];
    assign app_q = head.q;
    assign app_data = head.data;
    assign app_first_row = head.first_row;
    assign app_last_row = head.last_row;
    assign app_last_pair = head.last_pair;

    // Check the credit count
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(push && !pop && (fill == 3'(DEPTH))))
                else $error("phase_split: append FIFO overflow");
        end
    end

endmodule
