// Depth output

module dep_out #(
    parameter int RESULTS_IN_FLIGHT = 8
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_early,
    input  logic        test_en,
    input  logic        res_valid,
    input  logic [21:0] res_data,
    input  logic        res_sof,
    input  logic        res_eol,
    input  logic        res_eof,
    output logic        dep_room,
    output logic        dep_valid,
    output logic [21:0] dep_data,
    output logic        dep_sof,
    output logic        dep_eol,
    output logic        dep_eof,
    input  logic        dep_ready,
    output logic        busy
);

    localparam int DEPTH = 16;
    localparam int PTR_W = $clog2(DEPTH);
    localparam int POINT_W = 25;
    localparam logic [PTR_W:0] FULL = (PTR_W + 1)'(DEPTH);
    localparam logic [PTR_W:0] ROOM_LIMIT = (PTR_W + 1)'(DEPTH - 1 - RESULTS_IN_FLIGHT);

    logic                          stage_clk;
    logic                          stage_valid;
    logic [POINT_W-1:0]            stage_point;
    logic [DEPTH-1:0]              write_sel;
    logic [PTR_W-1:0]              write_ptr;
    logic [PTR_W-1:0]              read_ptr;
    logic [PTR_W:0]                count;
    logic [PTR_W:0]                count_bound;
    logic [DEPTH-1:0][POINT_W-1:0] storage;
    logic [POINT_W-1:0]            head;
    logic                          load;
    logic                          pop;
    logic                          out_gate_en;
    logic                          out_clk;

    // Stage the incoming result
    clock_gate u_stage_gate (
        .clk     (clk),
        .en      (res_valid),
        .test_en (test_en),
        .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        if (res_valid) begin
            stage_point <= {res_eof, res_eol, res_sof, res_data};
        end
    end

    // Select the entry to write
    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
            write_sel <= '0;
            write_ptr <= '0;
        end else begin
            stage_valid <= res_valid;
            write_sel <= '0;
            if (res_valid) begin
                write_sel[write_ptr] <= 1'b1;
                write_ptr <= write_ptr + 1'b1;
            end
        end
    end

    // Storage entries, each behind its own write gate
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic               entry_clk;
        logic [POINT_W-1:0] entry;

        clock_gate u_entry_gate (
            .clk     (clk),
            .en      (write_sel[i]),
            .test_en (test_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (write_sel[i]) begin
                entry <= stage_point;
            end
        end

        assign storage[i] = entry;
    end

    assign head = storage[read_ptr];

    // Pop on the sink's ready
    // dep_ready drives only this select and the read side of the FIFO. It
    // never reaches a gate enable or dep_room in the same cycle.
    assign load = ~dep_valid | dep_ready;
    assign pop = load & (count != '0);

    always_ff @(posedge clk) begin
        if (rst) begin
            read_ptr <= '0;
            count <= '0;
        end else begin
            read_ptr <= read_ptr + pop;
            count <= count + stage_valid - pop;
        end
    end

    // Report room for every result in flight
    // RESULTS_IN_FLIGHT is the most results that can still appear on
    // res_valid from the first cycle in which dep_room is 0. The bound leaves
    // out this cycle's pop, so dep_room is at most one cycle pessimistic and
    // stays independent of dep_ready.
    assign count_bound = count + stage_valid + res_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            dep_room <= 1'b0;
        end else begin
            dep_room <= (count_bound <= ROOM_LIMIT);
        end
    end

    // Output register
    always_ff @(posedge clk) begin
        if (rst) begin
            out_gate_en <= 1'b1;
        end else begin
            out_gate_en <= (count != '0) | stage_valid;
        end
    end

    clock_gate u_out_gate (
        .clk     (clk),
        .en      (out_gate_en),
        .test_en (test_en),
        .gclk    (out_clk)
    );

    // Withdraw the point a clock ahead of the reset
    always_ff @(posedge clk) begin
        if (rst_early) begin
            dep_valid <= 1'b0;
        end else if (load) begin
            dep_valid <= count != '0;
        end
    end

    always_ff @(posedge out_clk) begin
        if (rst) begin
            dep_data <= '0;
            dep_sof <= 1'b0;
            dep_eol <= 1'b0;
            dep_eof <= 1'b0;
        end else if (pop) begin
            {dep_eof, dep_eol, dep_sof, dep_data} <= head;
        end
    end

    assign busy = stage_valid;

    // Check the in-flight bound
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(stage_valid && count == FULL && !pop))
            else $error("dep_out: result written into a full FIFO");
        end
    end

endmodule
