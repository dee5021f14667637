// Pass line buffer and gather

module pass_buffer #(
    parameter logic BANK_HALF = 1'b0
) (
    input  logic        clk,
    input  logic        unit_clk,
    input  logic        rst,
    input  logic        test_en,
    input  logic        init,
    input  logic        open,
    input  logic        tick_advance,
    input  logic        tick_request,
    input  logic        tick_write,
    input  logic        tick_snapshot,
    input  logic        tick_gather,
    input  logic        start,
    input  logic [6:0]  col_last,
    input  logic [11:0] row_last,
    input  logic [5:0]  pair_last,
    output logic        south_read,
    input  logic [31:0] south_in,
    output logic        pop,
    output logic        access_soon,
    output logic        write_soon,
    output logic        req_ce,
    output logic        req_we,
    output logic [7:0]  req_addr,
    output logic [63:0] req_wdata,
    input  logic [63:0] rdata,
    output logic        issue,
    output logic [14:0] select,
    output logic [63:0] current,
    output logic [63:0] look,
    output logic [63:0] north
);

    logic        state_en;
    logic        state_clk;
    logic        valid;
    logic        warm;
    logic [6:0]  col;
    logic [11:0] row;
    logic        odd;
    logic [5:0]  pair;
    logic        row_odd;
    logic        first_row;
    logic        last_row;
    logic        last_pair;
    logic        north_read;
    logic        centre_read;
    logic        south_write;
    logic [7:0]  north_addr;
    logic [7:0]  centre_addr;
    logic        north_read_q;
    logic        centre_read_q;
    logic        north_capture;
    logic        centre_capture;
    logic        early_valid;
    logic        early_odd;
    logic        early_warm;
    logic        early_last_row;
    logic        late_first_col;
    logic        late_last_col;
    logic        late_first_row;
    logic        late_last_row;
    logic        late_row_odd;
    logic [5:0]  late_pair;
    logic        issue_next;
    logic        first_col_next;
    logic        last_col_next;
    logic        first_row_next;
    logic        last_row_next;
    logic        centre_high;
    logic        centre_low;
    logic [14:0] select_next;
    logic        even_next;
    logic        odd_next;
    logic        pop_next;
    logic        even_gather;
    logic        odd_gather;
    logic        south_valid;
    logic        north_clk;
    logic        look_clk;
    logic        odd_clk;
    logic        even_clk;
    logic [31:0] south_even;
    logic [63:0] south_pair;
    logic [7:0]  south_addr;

    // Gate the pass state while the pass is unused
    always_ff @(posedge clk) begin
        if (rst) begin
            state_en <= 1'b1;
        end else begin
            state_en <= open;
        end
    end

    clock_gate u_state_gate (
        .clk     (unit_clk),
        .en      (state_en),
        .test_en (test_en),
        .gclk    (state_clk)
    );

    // Advance the raster position once per issued frame
    // Row -1 is the warm-up row, which only stores line 0 of the input.
    always_ff @(posedge state_clk) begin
        if (rst || init) begin
            valid <= 1'b0;
            warm <= 1'b0;
            col <= '0;
            row <= '0;
        end else if (tick_advance) begin
            if (start) begin
                valid <= 1'b1;
                warm <= 1'b1;
                col <= '0;
                row <= '0;
            end else if (valid) begin
                if (col == col_last) begin
                    col <= '0;
                    if (warm) begin
                        warm <= 1'b0;
                    end else if (row == row_last) begin
                        valid <= 1'b0;
                    end else begin
                        row <= row + 1'b1;
                    end
                end else begin
                    col <= col + 1'b1;
                end
            end
        end
    end

    assign odd = col[0];
    assign pair = col[6:1];
    assign row_odd = warm | row[0];
    assign first_row = ~warm & (row == '0);
    assign last_row = ~warm & (row == row_last);
    assign last_pair = pair == pair_last;

    // Request the frame's macro accesses
    // An even frame reads the north word of its pair. An odd frame reads the
    // centre word of the next pair and then writes the south word of the pair
    // before, into the slot of the north line that pair no longer needs.
    assign north_read = tick_request & valid & ~odd & ~warm & ~first_row;
    assign centre_read = tick_request & valid & odd & (last_pair ? ~last_row : ~warm);
    assign south_write = tick_write & valid & odd & south_valid;
    assign north_addr = {BANK_HALF, ~row_odd, pair};
    assign centre_addr = last_pair ? {BANK_HALF, ~row_odd, 6'd0} : {BANK_HALF, row_odd, pair + 1'b1};

    assign req_ce = north_read | centre_read | south_write;
    assign req_we = south_write;
    assign req_addr = south_write ? south_addr : (north_read ? north_addr : centre_addr);
    assign req_wdata = south_pair;

    // Ask for the south pair of an even frame (used by pass 1 on the ring)
    assign south_read = tick_request & valid & ~odd & ~last_row;

    // Flag the accesses of the next clock for the macro input gates
    // Both flags may be set without an access. The position does not move
    // between tick_request and tick_write because frames are at least four
    // clocks apart whenever the passes run.
    assign access_soon = (tick_advance & (valid | start)) | write_soon;
    assign write_soon = tick_request & valid & odd;

    // Time the read data captures
    always_ff @(posedge unit_clk) begin
        if (rst) begin
            north_read_q <= 1'b0;
            centre_read_q <= 1'b0;
            north_capture <= 1'b0;
            centre_capture <= 1'b0;
        end else begin
            north_read_q <= north_read;
            centre_read_q <= centre_read;
            north_capture <= north_read_q;
            centre_capture <= centre_read_q;
        end
    end

    // Snapshot the position for the gather
    // The position moves on before a late gather, so the strobes use a copy
    // taken in phase 0 and the edge flags a copy taken in phase 1.
    always_ff @(posedge state_clk) begin
        if (rst || init) begin
            early_valid <= 1'b0;
            early_odd <= 1'b0;
            early_warm <= 1'b0;
            early_last_row <= 1'b0;
        end else if (tick_write) begin
            early_valid <= valid;
            early_odd <= odd;
            early_warm <= warm;
            early_last_row <= last_row;
        end
    end

    always_ff @(posedge state_clk) begin
        if (tick_snapshot) begin
            late_first_col <= col == '0;
            late_last_col <= col == col_last;
            late_first_row <= first_row;
            late_last_row <= last_row;
            late_row_odd <= row_odd;
            late_pair <= pair;
        end
    end

    // Decode the gather strobes
    assign issue_next = tick_gather & early_valid & ~early_warm;
    assign even_next = tick_gather & early_valid & ~early_odd;
    assign odd_next = tick_gather & early_valid & early_odd;
    assign pop_next = tick_gather & early_valid & ~early_last_row;

    // Decode the operand selects of the lane
    // The lane input path is a plain AND-OR of these flops and the words, so
    // the edge replication is resolved here a clock ahead. The edge flags are
    // taken as they will be in the issue clock, because for some passes the
    // snapshot falls in the gather clock.
    assign first_col_next = tick_snapshot ? (col == '0) : late_first_col;
    assign last_col_next = tick_snapshot ? (col == col_last) : late_last_col;
    assign first_row_next = tick_snapshot ? first_row : late_first_row;
    assign last_row_next = tick_snapshot ? last_row : late_last_row;

    assign centre_high = issue_next & early_odd;
    assign centre_low = issue_next & ~early_odd;

    always_comb begin
        // Centre
        select_next[0] = centre_high;
        select_next[1] = centre_low;

        // West: current low, current high, look low
        select_next[2] = centre_high & ~first_col_next;
        select_next[3] = first_col_next ? centre_high : centre_low;
        select_next[4] = centre_low & first_col_next;

        // East: look low, look high, current high
        select_next[5] = last_col_next ? centre_low : centre_high;
        select_next[6] = centre_low & ~last_col_next;
        select_next[7] = centre_high & last_col_next;

        // North: north high, north low, current high, look low
        select_next[8] = centre_high & ~first_row_next;
        select_next[9] = centre_low & ~first_row_next;
        select_next[10] = centre_high & first_row_next;
        select_next[11] = centre_low & first_row_next;

        // South: south point, current high, look low
        select_next[12] = issue_next & ~last_row_next;
        select_next[13] = centre_high & last_row_next;
        select_next[14] = centre_low & last_row_next;
    end

    always_ff @(posedge unit_clk) begin
        if (rst) begin
            issue <= 1'b0;
            select <= '0;
            even_gather <= 1'b0;
            odd_gather <= 1'b0;
            pop <= 1'b0;
        end else begin
            issue <= issue_next;
            select <= select_next;
            even_gather <= even_next;
            odd_gather <= odd_next;
            pop <= pop_next;
        end
    end

    // Capture the north and centre words at the macro pins
    // Each gate enable is exactly the load strobe of its registers, so the
    // gates alone hold them and the registers have no load mux.
    clock_gate u_north_gate (
        .clk     (unit_clk),
        .en      (north_capture),
        .test_en (test_en),
        .gclk    (north_clk)
    );

    always_ff @(posedge north_clk) begin
        north <= rdata;
    end

    clock_gate u_look_gate (
        .clk     (unit_clk),
        .en      (centre_capture),
        .test_en (test_en),
        .gclk    (look_clk)
    );

    always_ff @(posedge look_clk) begin
        look <= rdata;
    end

    // Keep the pair in the centre after its first point
    // current then holds pair q-1 at the even gather of pair q (its west
    // point) and pair q at the odd gather.
    clock_gate u_even_gate (
        .clk     (unit_clk),
        .en      (even_gather),
        .test_en (test_en),
        .gclk    (even_clk)
    );

    always_ff @(posedge even_clk) begin
        current <= look;
        south_even <= south_in;
    end

    // Collect the south pair after its second point
    clock_gate u_odd_gate (
        .clk     (unit_clk),
        .en      (odd_gather),
        .test_en (test_en),
        .gclk    (odd_clk)
    );

    always_ff @(posedge odd_clk) begin
        south_pair <= {south_in, south_even};
        south_addr <= {BANK_HALF, ~late_row_odd, late_pair};
    end

    always_ff @(posedge state_clk) begin
        if (rst || init) begin
            south_valid <= 1'b0;
        end else if (odd_gather) begin
            south_valid <= ~late_last_row;
        end
    end

endmodule
