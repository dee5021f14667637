// Configuration transfer

module cfg_sync (
    input  logic         clk,
    input  logic         rst,
    input  logic         cfg_clk,
    input  logic         cfg_rst,
    input  logic         test_en,
    input  logic [8:0]   com_width,
    input  logic [12:0]  com_height,
    input  logic [3:0]   com_passes,
    input  logic [2:0]   com_range_shift,
    input  logic [3:0]   com_conf_shift,
    input  logic [127:0] com_range,
    output logic         sts_busy,
    output logic [2:0]   err_set,
    output logic         end_set,
    input  logic         cfg_req,
    input  logic         stripe_busy,
    input  logic         stripe_end,
    input  logic         err_sof,
    input  logic         err_eol,
    input  logic         err_eof,
    output logic         cfg_loaded,
    output logic [8:0]   cfg_width,
    output logic [12:0]  cfg_height,
    output logic [3:0]   cfg_passes,
    output logic [2:0]   cfg_range_shift,
    output logic [3:0]   cfg_conf_shift,
    output logic [127:0] cfg_range
);

    localparam logic [8:0] WIDTH_DEFAULT = 9'd256;
    localparam logic [12:0] HEIGHT_DEFAULT = 13'd3072;
    localparam logic [3:0] PASSES_DEFAULT = 4'd8;
    localparam logic [2:0] RANGE_SHIFT_DEFAULT = 3'd2;
    localparam logic [3:0] CONF_SHIFT_DEFAULT = 4'd10;
    localparam int HOLD_CYCLES = 16;
    localparam int HOLD_W = $clog2(HOLD_CYCLES);
    localparam logic [HOLD_W-1:0] HOLD_LOAD = HOLD_W'(HOLD_CYCLES - 1);

    logic         copy_req;
    logic         copy_ack;
    logic         copy_take;
    logic         copy_done;
    logic         stripe_gate_en;
    logic         stripe_clk;

    logic         xfer_req;
    logic         xfer_load;
    logic         xfer_ack;
    logic         xfer_clk;
    logic [8:0]   xfer_width;
    logic [12:0]  xfer_height;
    logic [3:0]   xfer_passes;
    logic [2:0]   xfer_range_shift;
    logic [3:0]   xfer_conf_shift;
    logic [127:0] xfer_range;
    logic [8:0]   width_legal;
    logic [12:0]  height_legal;
    logic [3:0]   passes_legal;

    logic         cfg_rst_seen;
    logic [2:0]   err_event;
    logic [2:0]   err_send;
    logic [2:0]   err_pending;
    logic [2:0]   err_toggle;
    logic [HOLD_W-1:0] hold_count;
    logic [2:0]   err_seen;
    logic [2:0]   err_prev;

    logic         end_send;
    logic         end_pending;
    logic         end_toggle;
    logic [HOLD_W-1:0] end_hold;
    logic         end_seen;
    logic         end_prev;

    // Synchronize the acknowledge
    // This synchronizer has no reset, so that after a reset of clk alone the
    // request stays low until the cfg_clk side has really dropped its
    // acknowledge. The four-phase order then holds across the reset.
    sync_cell u_ack_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (xfer_ack),
        .q   (copy_ack)
    );

    // Request a copy at stripe start
    always_ff @(posedge clk) begin
        if (rst) begin
            copy_req <= 1'b0;
            copy_take <= 1'b0;
            copy_done <= 1'b0;
            cfg_loaded <= 1'b0;
        end else begin
            copy_take <= copy_req & copy_ack;
            cfg_loaded <= copy_take;
            if (copy_req & copy_ack) begin
                copy_req <= 1'b0;
            end else if (cfg_req & ~copy_done & ~copy_ack & ~copy_take & ~cfg_loaded) begin
                copy_req <= 1'b1;
            end
            if (copy_take) begin
                copy_done <= 1'b1;
            end else if (~cfg_req) begin
                copy_done <= 1'b0;
            end
        end
    end

    // Stripe configuration
    always_ff @(posedge clk) begin
        if (rst) begin
            stripe_gate_en <= 1'b1;
        end else begin
            stripe_gate_en <= copy_req & copy_ack;
        end
    end

    clock_gate u_stripe_gate (
        .clk     (clk),
        .en      (stripe_gate_en),
        .test_en (test_en),
        .gclk    (stripe_clk)
    );

    // Load from the transfer register
    // The transfer register is held stable from before the acknowledge rises
    // until the request has dropped, so this path needs no synchronizer and
    // is timed as a bounded-delay crossing.
    always_ff @(posedge stripe_clk) begin
        if (rst) begin
            cfg_width <= WIDTH_DEFAULT;
            cfg_height <= HEIGHT_DEFAULT;
            cfg_passes <= PASSES_DEFAULT;
            cfg_range_shift <= RANGE_SHIFT_DEFAULT;
            cfg_conf_shift <= CONF_SHIFT_DEFAULT;
        end else if (copy_take) begin
            cfg_width <= xfer_width;
            cfg_height <= xfer_height;
            cfg_passes <= xfer_passes;
            cfg_range_shift <= xfer_range_shift;
            cfg_conf_shift <= xfer_conf_shift;
        end
    end

    always_ff @(posedge stripe_clk) begin
        if (copy_take) begin
            cfg_range <= xfer_range;
        end
    end

    // Synchronize the request
    sync_cell u_req_sync (
        .clk (cfg_clk),
        .rst (cfg_rst),
        .d   (copy_req),
        .q   (xfer_req)
    );

    // Answer the request
    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            xfer_load <= 1'b0;
            xfer_ack <= 1'b0;
        end else begin
            xfer_load <= xfer_req & ~xfer_ack & ~xfer_load;
            if (xfer_load) begin
                xfer_ack <= 1'b1;
            end else if (~xfer_req) begin
                xfer_ack <= 1'b0;
            end
        end
    end

    // Transfer register
    // No reset reaches it, so a reset of cfg_clk after the answering edge
    // leaves the stripe a whole copy of the set committed before the reset.
    clock_gate u_xfer_gate (
        .clk     (cfg_clk),
        .en      (xfer_load),
        .test_en (test_en),
        .gclk    (xfer_clk)
    );

    // Bring the sizes into range on the way
    // Legal values pass unchanged. Every other value is rounded down to the
    // size step and clamped, so that all units derive one geometry from it
    // and no port can hang.
    always_comb begin
        width_legal = {com_width[8:2], 2'b00};
        if (com_width[8]) begin
            width_legal = 9'd256;
        end else if (com_width < 9'd16) begin
            width_legal = 9'd16;
        end

        height_legal = {com_height[12:1], 1'b0};
        if (com_height < 13'd12) begin
            height_legal = 13'd12;
        end

        passes_legal = com_passes[3] ? 4'd8 : com_passes;
    end

    always_ff @(posedge xfer_clk) begin
        if (xfer_load) begin
            xfer_width <= width_legal;
            xfer_height <= height_legal;
            xfer_passes <= passes_legal;
            xfer_range_shift <= com_range_shift;
            xfer_conf_shift <= com_conf_shift;
            xfer_range <= com_range;
        end
    end

    // Synchronize the stripe status
    sync_cell u_busy_sync (
        .clk (cfg_clk),
        .rst (cfg_rst),
        .d   (stripe_busy),
        .q   (sts_busy)
    );

    // Bring the cfg_clk reset into clk
    sync_cell u_cfg_rst_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (cfg_rst),
        .q   (cfg_rst_seen)
    );

    // Toggle on error events
    // Each toggle level is held for HOLD_CYCLES clk cycles, which is longer
    // than two cfg_clk periods, because two toggles closer than one cfg_clk
    // period would cancel. Events in the hold time are kept and sent when it
    // ends, which merges them into one event of the sticky bit. The toggle
    // side is cleared by the cfg_clk reset and never by rst, because a
    // toggle that a reset of clk alone cleared would arrive as a false event.
    assign err_event = {err_eof, err_eol, err_sof};
    assign err_send = (hold_count == '0) ? (err_pending | err_event) : 3'b000;

    always_ff @(posedge clk) begin
        if (cfg_rst_seen) begin
            err_toggle <= '0;
            err_pending <= '0;
            hold_count <= '0;
        end else begin
            err_toggle <= err_toggle ^ err_send;
            err_pending <= (err_pending | err_event) & ~err_send;
            if (err_send != 3'b000) begin
                hold_count <= HOLD_LOAD;
            end else if (hold_count != '0) begin
                hold_count <= hold_count - 1'b1;
            end
        end
    end

    // Turn the toggles back into pulses
    sync_cell #(
        .WIDTH (3)
    ) u_err_sync (
        .clk (cfg_clk),
        .rst (cfg_rst),
        .d   (err_toggle),
        .q   (err_seen)
    );

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            err_prev <= '0;
        end else begin
            err_prev <= err_seen;
        end
    end

    assign err_set = err_seen ^ err_prev;

    // Toggle at the end of each stripe
    // The toggle moves in the edge at which stripe_busy falls, so that the
    // end reaches cfg_clk with the fall of BUSY. The flops take only the
    // cfg_clk reset, because a reset of clk alone also ends a stripe. An end
    // within the hold time waits for it, as the error events do.
    assign end_send = (end_hold == '0) & (end_pending | stripe_end);

    always_ff @(posedge clk) begin
        if (cfg_rst_seen) begin
            end_toggle <= 1'b0;
            end_pending <= 1'b0;
            end_hold <= '0;
        end else begin
            end_toggle <= end_toggle ^ end_send;
            end_pending <= (end_pending | stripe_end) & ~end_send;
            if (end_send) begin
                end_hold <= HOLD_LOAD;
            end else if (end_hold != '0) begin
                end_hold <= end_hold - 1'b1;
            end
        end
    end

    // Turn the end toggle back into a pulse
    sync_cell u_end_sync (
        .clk (cfg_clk),
        .rst (cfg_rst),
        .d   (end_toggle),
        .q   (end_seen)
    );

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            end_prev <= 1'b0;
        end else begin
            end_prev <= end_seen;
        end
    end

    assign end_set = end_seen ^ end_prev;

endmodule
