// Pixel input

module pix_in (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_early,
    input  logic        test_en,
    input  logic        pix_valid,
    input  logic [39:0] pix_data,
    input  logic        pix_sof,
    input  logic        pix_eol,
    input  logic        pix_eof,
    output logic        pix_ready,
    output logic        cfg_req,
    input  logic        cfg_loaded,
    input  logic [8:0]  cfg_width,
    input  logic [12:0] cfg_height,
    input  logic        eng_busy,
    output logic        stripe_busy,
    output logic        stripe_end,
    output logic        err_sof,
    output logic        err_eol,
    output logic        err_eof,
    output logic        cell_valid,
    output logic [39:0] cell_data,
    output logic [7:0]  cell_col,
    output logic        cell_row_odd,
    output logic        cell_last_row,
    input  logic        cell_ready
);

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        SETUP,
        RUN,
        DRAIN
    } state_t;

    // A cell with its position tags
    typedef struct packed {
        logic [39:0] data;
        logic [7:0]  col;
        logic        row_odd;
        logic        last_row;
    } cell_t;

    state_t      state;
    state_t      state_next;
    logic        skid_valid;
    logic        skid_valid_next;
    logic        cell_valid_next;
    logic        ready_next;
    logic        eng_busy_seen;
    logic [1:0]  guard;
    logic        unit_en;
    logic        out_en;
    logic        skid_en;
    logic        unit_clk;
    logic        out_clk;
    logic        skid_clk;
    cell_t       incoming;
    cell_t       skid;
    logic [7:0]  col;
    logic [12:0] row;
    logic [7:0]  last_col;
    logic [12:0] last_row;

    // Handshakes on both sides
    logic take;
    logic pop;
    logic at_eol;
    logic at_last;
    logic drained;
    logic drain_done;

    assign take = pix_valid && pix_ready;
    assign pop = cell_valid && cell_ready;
    assign at_eol = col == last_col;
    assign at_last = at_eol && (row == last_row);
    assign drained = !cell_valid && !skid_valid && (guard == 2'd0);
    assign drain_done = drained && !eng_busy_seen;

    // Stripe sequence
    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (take && pix_sof) begin
                    state_next = LOAD;
                end
            end
            LOAD: begin
                if (cfg_loaded) begin
                    state_next = SETUP;
                end
            end
            SETUP: begin
                state_next = RUN;
            end
            RUN: begin
                if (take && at_last) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                if (drain_done) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // Output register and skid entry moves
    // The registers load from the port whenever their slot is free, whether
    // or not a cell is taken, and the valid flags decide. This keeps
    // pix_valid off the select lines of 100 flops.
    logic move;
    logic direct;
    logic sof_load;
    logic load_out;
    logic load_skid;
    logic out_free;
    logic skid_free;

    assign move = pop && skid_valid;
    assign out_free = (state == RUN) && (pop || !cell_valid);
    assign skid_free = (state == RUN) && cell_valid && !pop && !skid_valid;
    assign direct = take && out_free;
    assign sof_load = take && (state == IDLE) && pix_sof;
    assign load_out = (state == IDLE) || move || out_free;
    assign load_skid = take && skid_free;

    assign skid_valid_next = skid_valid ? !pop : load_skid;
    assign cell_valid_next = (state == SETUP) || (cell_valid && !pop) || move || direct;

    // Ready for the next cycle
    // The first clock of RUN stays closed. The splitter wakes up in that
    // clock, and a second cell taken then would only land in the skid entry
    // and close the port again a clock later.
    always_comb begin
        case (state_next)
            IDLE: ready_next = 1'b1;
            RUN: ready_next = !skid_valid_next && (state != SETUP);
            default: ready_next = 1'b0;
        endcase
    end

    // Control state
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            cell_valid <= 1'b0;
            skid_valid <= 1'b0;
            cfg_req <= 1'b0;
            stripe_busy <= 1'b0;
            eng_busy_seen <= 1'b1;
            guard <= 2'd2;
            err_sof <= 1'b0;
            err_eol <= 1'b0;
            err_eof <= 1'b0;
        end else begin
            state <= state_next;
            cell_valid <= cell_valid_next;
            skid_valid <= skid_valid_next;
            cfg_req <= (cfg_req && !cfg_loaded) || sof_load;
            stripe_busy <= state_next != IDLE;
            eng_busy_seen <= eng_busy;
            err_sof <= take && ((state == IDLE) ? !pix_sof : pix_sof);
            err_eol <= take && ((state == IDLE) ? (pix_sof && pix_eol) : (pix_eol != at_eol));
            err_eof <= take && ((state == IDLE) ? (pix_sof && pix_eof) : (pix_eof != at_last));

            // Hold off the idle check until the last cell's busy flag has
            // come back through eng_busy, which lags by two clocks.
            if (cell_valid || skid_valid) begin
                guard <= 2'd2;
            end else if (guard != 2'd0) begin
                guard <= guard - 2'd1;
            end
        end
    end

    // Flag the edge at which stripe_busy falls
    // A reset of clk alone ends the stripe too, so that an aborted stripe is
    // reported as ended.
    assign stripe_end = ((state == DRAIN) && drain_done) || (rst && stripe_busy);

    // Close the port a clock ahead of the reset
    always_ff @(posedge clk) begin
        if (rst_early) begin
            pix_ready <= 1'b0;
        end else begin
            pix_ready <= ready_next;
        end
    end

    // Gate enables
    always_ff @(posedge clk) begin
        if (rst) begin
            unit_en <= 1'b1;
            out_en <= 1'b0;
            skid_en <= 1'b0;
        end else begin
            unit_en <= (state_next == SETUP) || (state_next == RUN);
            out_en <= ready_next || skid_valid_next;
            skid_en <= ready_next && (state_next == RUN);
        end
    end

    clock_gate u_unit_gate (
        .clk     (clk),
        .en      (unit_en),
        .test_en (test_en),
        .gclk    (unit_clk)
    );

    clock_gate u_out_gate (
        .clk     (clk),
        .en      (out_en),
        .test_en (test_en),
        .gclk    (out_clk)
    );

    clock_gate u_skid_gate (
        .clk     (unit_clk),
        .en      (skid_en),
        .test_en (test_en),
        .gclk    (skid_clk)
    );

    // Position counters
    always_ff @(posedge unit_clk) begin
        if (state == SETUP) begin
            last_col <= 8'(cfg_width - 9'd1);
            last_row <= cfg_height - 13'd1;
            col <= 8'd1;
            row <= 13'd0;
        end else if (take) begin
            if (at_eol) begin
                col <= 8'd0;
                row <= row + 13'd1;
            end else begin
                col <= col + 8'd1;
            end
        end
    end

    // Tag the cell being taken
    always_comb begin
        incoming.data = pix_data;
        incoming.col = col;
        incoming.row_odd = row[0];
        incoming.last_row = row[12:1] == last_row[12:1];

        // The stripe's first cell arrives before the counters are set up
        if (state == IDLE) begin
            incoming.col = 8'd0;
            incoming.row_odd = 1'b0;
            incoming.last_row = 1'b0;
        end
    end

    // Skid entry
    always_ff @(posedge skid_clk) begin
        if (skid_free) begin
            skid <= incoming;
        end
    end

    // Output register
    always_ff @(posedge out_clk) begin
        if (load_out) begin
            {cell_data, cell_col, cell_row_odd, cell_last_row} <= move ? skid : incoming;
        end
    end

endmodule
