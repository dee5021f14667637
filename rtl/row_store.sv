// Row store

module row_store (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_en,
    input  logic         app_valid,
    input  logic [5:0]   app_q,
    input  logic [99:0]  app_data,
    input  logic         app_first_row,
    input  logic         app_last_row,
    input  logic         app_last_pair,
    output logic         app_ready,
    input  logic [8:0]   cfg_width,
    input  logic [12:0]  cfg_height,
    output logic         step_valid,
    output logic [511:0] step_col,
    output logic         step_fill,
    output logic         step_emit,
    output logic         step_sof,
    output logic         step_eol,
    output logic         step_eof,
    input  logic         ring_room,
    output logic         row_start,
    output logic         busy
);

    localparam int RECORD_W = 450;
    localparam int FIELDS = 5;

    // Record fields T, L, R, B, Y and the sample of each in an append beat
    // Each list holds 16 bits per field, field 0 lowest.
    localparam logic [79:0] FIELD_BASE = {16'd360, 16'd280, 16'd200, 16'd120, 16'd0};
    localparam logic [79:0] FIELD_DEPTH = {16'd9, 16'd8, 16'd8, 16'd8, 16'd12};
    localparam logic [79:0] BEAT_SLOT = {16'd4, 16'd3, 16'd2, 16'd0, 16'd1};

    // Frame phases, each decided in the clock before it
    localparam logic [1:0] PH_APPEND_READ = 2'd0;
    localparam logic [1:0] PH_EST_A = 2'd1;
    localparam logic [1:0] PH_APPEND_WRITE = 2'd2;
    localparam logic [1:0] PH_EST_B = 2'd3;

    // Steps taken from one pair: two columns, and five repeats after the last pair
    localparam logic [2:0] STEPS_PAIR = 3'd2;
    localparam logic [2:0] STEPS_LAST_PAIR = 3'd7;

    logic        unit_en;
    logic        unit_clk;
    logic        hold_clk;
    logic        write_clk;
    logic        capture_clk;

    logic [1:0]  phase;
    logic [1:0]  next_phase;
    logic        stripe_active;

    // Stripe geometry
    // Rows run from 0 to Hg + 4, the last five being the drain appends, and
    // the estimator reads states 5 to Hg + 4.
    logic [5:0]  last_pair;
    logic [11:0] grid_rows;
    logic [12:0] end_row;

    assign last_pair = 6'(cfg_width[8:2] - 7'd1);
    assign grid_rows = cfg_height[12:1];
    assign end_row = 13'(grid_rows) + 13'd5;

    // Append pointers: next to issue, and next to be written
    logic [12:0] append_row;
    logic [5:0]  append_q;
    logic [12:0] written_row;
    logic [5:0]  written_q;
    logic        append_inflight;
    logic        drain_ready;
    logic        slot_open;
    logic        beat_slot;
    logic        drain_slot;
    logic        append_issue;
    logic        append_wrap;
    logic        written_wrap;
    logic        append_allowed;
    logic        append_draining;
    logic        write_load;

    // Estimator pointers: next pair to read
    logic [12:0] est_row;
    logic [5:0]  est_q;
    logic        est_read;
    logic        est_go;
    logic        est_wrap;
    logic        est_allowed;
    logic        est_done;

    // Capture and step state
    logic        capture;
    logic [5:0]  capture_pair;
    logic        capture_first_row;
    logic        capture_last_row;
    logic [5:0]  entry_pair;
    logic        entry_first_row;
    logic        entry_last_row;
    logic [2:0]  steps_left;
    logic [2:0]  step_index;
    logic        step_high;

    logic [5:0]  current_pair;
    logic        current_first_row;
    logic        current_last_row;
    logic [2:0]  current_index;
    logic [2:0]  steps_available;
    logic [2:0]  steps_after;
    logic        step_go;
    logic        column_emits;
    logic        stripe_end;

    // Interlock
    // An append of row a to pair q needs the estimator's read of pair q of
    // state a - 1. An estimator read of (n, q) needs that append written.
    assign append_allowed = (est_row >= append_row) || ((est_row + 13'd1 == append_row) && (est_q > append_q));
    assign est_allowed = (written_row > est_row) || ((written_row == est_row) && (written_q > est_q));

    assign append_draining = (append_row >= 13'(grid_rows)) && (append_row < end_row);
    assign append_issue = (app_ready && app_valid) || drain_ready;
    assign append_wrap = append_q == last_pair;
    assign written_wrap = written_q == last_pair;
    assign est_wrap = est_q == last_pair;
    assign est_done = est_row == end_row;

    // Step issue
    assign current_pair = capture ? capture_pair : entry_pair;
    assign current_first_row = capture ? capture_first_row : entry_first_row;
    assign current_last_row = capture ? capture_last_row : entry_last_row;
    assign current_index = capture ? 3'd0 : step_index;
    assign steps_available = capture ? (capture_pair == last_pair ? STEPS_LAST_PAIR : STEPS_PAIR) : steps_left;
    assign step_go = (steps_available != 3'd0) && !step_valid;
    assign steps_after = steps_available - 3'(step_go);
    assign column_emits = ({current_pair, current_index[0]} >= 7'd5) || (current_index >= 3'd2);

    // A new pair may be read once every step of the pair in hand has been issued
    assign est_go = stripe_active && !est_done && est_allowed && !est_read && (steps_after == 3'd0)
        && ((next_phase == PH_EST_A) || (next_phase == PH_EST_B))
        && ((est_q != 6'd0) || ring_room);

    assign stripe_end = stripe_active && est_done && !est_read && (steps_after == 3'd0);

    // Advance the frame
    assign next_phase = phase + 2'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= PH_APPEND_READ;
        end else begin
            phase <= next_phase;
        end
    end

    // Track the stripe
    always_ff @(posedge clk) begin
        if (rst) begin
            stripe_active <= 1'b0;
        end else if (stripe_end) begin
            stripe_active <= 1'b0;
        end else if (app_ready && app_valid) begin
            stripe_active <= 1'b1;
        end
    end

    // Offer the append slot in the last phase, for a read in the next frame
    // The slot is offered only with the unit gate already open, which needs
    // the beat or the stripe to have been seen a cycle earlier.
    assign beat_slot = (next_phase == PH_EST_B) && append_allowed && (append_row < 13'(grid_rows)) && (stripe_active || app_valid);
    assign drain_slot = (next_phase == PH_EST_B) && append_allowed && append_draining && stripe_active;

    always_ff @(posedge clk) begin
        if (rst) begin
            app_ready <= 1'b0;
            drain_ready <= 1'b0;
            slot_open <= 1'b0;
        end else begin
            app_ready <= beat_slot;
            drain_ready <= drain_slot;
            slot_open <= beat_slot || drain_slot;
        end
    end

    // Step the append pointers
    always_ff @(posedge clk) begin
        if (rst || stripe_end) begin
            append_row <= '0;
            append_q <= '0;
            written_row <= '0;
            written_q <= '0;
            append_inflight <= 1'b0;
            write_load <= 1'b0;
        end else begin
            if (append_issue) begin
                append_q <= append_wrap ? 6'd0 : append_q + 6'd1;
                append_row <= append_row + 13'(append_wrap);
                append_inflight <= 1'b1;
            end else if (phase == PH_EST_A) begin
                append_inflight <= 1'b0;
            end
            if ((phase == PH_EST_A) && append_inflight) begin
                written_q <= written_wrap ? 6'd0 : written_q + 6'd1;
                written_row <= written_row + 13'(written_wrap);
            end
            write_load <= (next_phase == PH_EST_A) && append_inflight;
        end
    end

    // Step the estimator pointers
    always_ff @(posedge clk) begin
        if (rst || stripe_end) begin
            est_row <= 13'd5;
            est_q <= '0;
            est_read <= 1'b0;
            capture <= 1'b0;
        end else begin
            if (est_go) begin
                est_q <= est_wrap ? 6'd0 : est_q + 6'd1;
                est_row <= est_row + 13'(est_wrap);
            end
            est_read <= est_go;
            capture <= est_read;
        end
    end

    // Describe the pair in flight
    always_ff @(posedge unit_clk) begin
        if (est_go) begin
            capture_pair <= est_q;
            capture_first_row <= est_row == 13'd5;
            capture_last_row <= est_row + 13'd1 == end_row;
        end
    end

    // Take the captured pair in hand
    always_ff @(posedge capture_clk) begin
        entry_pair <= capture_pair;
        entry_first_row <= capture_first_row;
        entry_last_row <= capture_last_row;
    end

    // Issue the steps of the pair in hand
    always_ff @(posedge clk) begin
        if (rst) begin
            steps_left <= '0;
            step_index <= '0;
            step_valid <= 1'b0;
            row_start <= 1'b0;
            step_fill <= 1'b0;
            step_emit <= 1'b0;
            step_sof <= 1'b0;
            step_eol <= 1'b0;
            step_eof <= 1'b0;
            step_high <= 1'b0;
        end else begin
            steps_left <= steps_after;
            step_index <= current_index + 3'(step_go);
            step_valid <= step_go;
            row_start <= step_go && (current_pair == 6'd0) && (current_index == 3'd0);
            if (step_go) begin
                step_fill <= (current_pair == 6'd0) && (current_index == 3'd0);
                step_emit <= column_emits;
                step_sof <= current_first_row && (current_pair == 6'd2) && (current_index == 3'd1);
                step_eol <= current_index == 3'd6;
                step_eof <= current_last_row && (current_index == 3'd6);
                step_high <= current_index != 3'd0;
            end
        end
    end

    // Report work in hand
    // The step in flight keeps busy up for one more cycle, so the estimator's
    // own busy overlaps it.
    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            unit_en <= 1'b1;
        end else begin
            busy <= stripe_active || step_valid;
            unit_en <= stripe_active || app_valid;
        end
    end

    // Gate the unit and its register groups
    // The beat, write and capture registers have no load enable and take every
    // edge of their gated clock, so their gate enables must stay as they are.
    clock_gate u_unit_gate (
        .clk     (clk),
        .en      (unit_en),
        .test_en (test_en),
        .gclk    (unit_clk)
    );

    clock_gate u_hold_gate (
        .clk     (unit_clk),
        .en      (slot_open),
        .test_en (test_en),
        .gclk    (hold_clk)
    );

    clock_gate u_write_gate (
        .clk     (unit_clk),
        .en      (write_load),
        .test_en (test_en),
        .gclk    (write_clk)
    );

    clock_gate u_capture_gate (
        .clk     (unit_clk),
        .en      (capture),
        .test_en (test_en),
        .gclk    (capture_clk)
    );

    // Hold the beat until its write
    // These registers load on every open slot, also one that takes no beat.
    // That is safe because the next write follows an issue and a fresh load.
    logic [99:0] hold_data;
    logic [5:0]  hold_q;
    logic        hold_fill;
    logic        hold_drain;

    always_ff @(posedge hold_clk) begin
        hold_data <= app_data;
        hold_q <= append_q;
        hold_fill <= append_row == 13'd0;
        hold_drain <= !app_ready;
    end

    // Macro pins
    logic [3:0]        mem_ce;
    logic [3:0]        mem_we;
    logic [3:0][5:0]   mem_addr;
    logic [3:0][255:0] mem_wdata;
    logic [3:0][255:0] mem_rdata;

    for (genvar m = 0; m < 4; m++) begin : g_macro
        // Drive each macro from its own pin registers
        always_ff @(posedge clk) begin
            if (rst) begin
                mem_ce[m] <= 1'b0;
                mem_we[m] <= 1'b0;
            end else begin
                mem_ce[m] <= append_issue || est_go || write_load;
                mem_we[m] <= write_load;
            end
        end

        // Select the address of the next access
        // The macro ignores the address without ce, so it is loaded every clock.
        always_ff @(posedge unit_clk) begin
            if (append_issue) begin
                mem_addr[m] <= append_q;
            end else if (est_go) begin
                mem_addr[m] <= est_q;
            end else begin
                mem_addr[m] <= hold_q;
            end
        end
    end

    // Row macros
    sram_row u_row0 (
        .clk   (clk),
        .ce    (mem_ce[0]),
        .we    (mem_we[0]),
        .addr  (mem_addr[0]),
        .wdata (mem_wdata[0]),
        .rdata (mem_rdata[0])
    );

    sram_row u_row1 (
        .clk   (clk),
        .ce    (mem_ce[1]),
        .we    (mem_we[1]),
        .addr  (mem_addr[1]),
        .wdata (mem_wdata[1]),
        .rdata (mem_rdata[1])
    );

    sram_row u_row2 (
        .clk   (clk),
        .ce    (mem_ce[2]),
        .we    (mem_we[2]),
        .addr  (mem_addr[2]),
        .wdata (mem_wdata[2]),
        .rdata (mem_rdata[2])
    );

    sram_row u_row3 (
        .clk   (clk),
        .ce    (mem_ce[3]),
        .we    (mem_we[3]),
        .addr  (mem_addr[3]),
        .wdata (mem_wdata[3]),
        .rdata (mem_rdata[3])
    );

    // Gather the read records
    logic [1:0][511:0]         read_record;
    logic [1:0][RECORD_W-1:0]  write_record;

    for (genvar h = 0; h < 2; h++) begin : g_gather
        assign read_record[h] = {mem_rdata[3][128*h +: 128], mem_rdata[2][128*h +: 128], mem_rdata[1][128*h +: 128], mem_rdata[0][128*h +: 128]};
    end

    // Shift each field down by one sample
    // Row 0 fills the whole history, and a drain append repeats the newest sample.
    for (genvar h = 0; h < 2; h++) begin : g_append
        for (genvar f = 0; f < FIELDS; f++) begin : g_field
            localparam int BASE = int'(FIELD_BASE[16*f +: 16]);
            localparam int DEPTH = int'(FIELD_DEPTH[16*f +: 16]);
            localparam int SLOT = int'(BEAT_SLOT[16*f +: 16]);

            logic [9:0] sample;

            assign sample = hold_data[50*h + 10*SLOT +: 10];

            for (genvar k = 0; k < DEPTH - 1; k++) begin : g_older
                assign write_record[h][BASE + 10*k +: 10] = hold_fill ? sample : read_record[h][BASE + 10*(k+1) +: 10];
            end

            assign write_record[h][BASE + 10*(DEPTH-1) +: 10] = hold_drain ? read_record[h][BASE + 10*(DEPTH-1) +: 10] : sample;
        end
    end

    // Load the write data at the macros
    // The macros take these registers only in the write phase, which follows
    // the load, so they need no load enable. Record bits 511:450 are never
    // stored and their pins are tied low.
    logic [1:0][RECORD_W-1:0] write_data;

    always_ff @(posedge write_clk) begin
        write_data <= write_record;
    end

    for (genvar h = 0; h < 2; h++) begin : g_scatter
        logic [511:0] padded;

        assign padded = {62'd0, write_data[h]};
        assign mem_wdata[0][128*h +: 128] = padded[127:0];
        assign mem_wdata[1][128*h +: 128] = padded[255:128];
        assign mem_wdata[2][128*h +: 128] = padded[383:256];
        assign mem_wdata[3][128*h +: 128] = padded[511:384];
    end

    // Capture the estimator's pair at the macro pins
    logic [1:0][RECORD_W-1:0] pair_record;

    always_ff @(posedge capture_clk) begin
        pair_record[0] <= read_record[0][RECORD_W-1:0];
        pair_record[1] <= read_record[1][RECORD_W-1:0];
    end

    // Present the column of the step
    // The record stays until the next pair is captured, which is at least one
    // cycle after the last step that uses it.
    assign step_col = {62'd0, step_high ? pair_record[1] : pair_record[0]};

    // Check the beat against the pointers, and the frame
    always_ff @(posedge clk) begin
        if (!rst && app_valid && app_ready) begin
            assert (app_q == append_q);
            assert (app_first_row == (append_row == 13'd0));
            assert (app_last_row == (append_row + 13'd1 == 13'(grid_rows)));
            assert (app_last_pair == append_wrap);
        end
        if (!rst && mem_we[0]) begin
            assert (phase == PH_APPEND_WRITE);
        end
    end

endmodule
