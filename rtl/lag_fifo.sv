// Pass lag FIFO

module lag_fifo #(
    parameter int DEPTH = 6
) (
    input  logic        clk,
    input  logic        unit_clk,
    input  logic        rst,
    input  logic        test_en,
    input  logic        init,
    input  logic        push,
    input  logic [31:0] push_data,
    input  logic        pop,
    output logic [31:0] head
);

    localparam int PTR_W = $clog2(DEPTH);
    localparam logic [PTR_W-1:0] LAST = PTR_W'(DEPTH - 1);

    logic [DEPTH-1:0]       write_sel;
    logic [PTR_W-1:0]       write_ptr;
    logic [DEPTH-1:0]       read_sel;
    logic [PTR_W:0]         count;
    logic [DEPTH-1:0][31:0] storage;

    // Select the entry for the data of the next cycle
    // push_data follows push by one clock, so the entry enable is a flop and
    // can drive the entry's clock gate directly.
    always_ff @(posedge clk) begin
        if (rst) begin
            write_sel <= '0;
        end else begin
            write_sel <= '0;
            if (push) begin
                write_sel[write_ptr] <= 1'b1;
            end
        end
    end

    always_ff @(posedge unit_clk) begin
        if (rst || init) begin
            write_ptr <= '0;
        end else if (push) begin
            write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
        end
    end

    // Store each entry behind its own gate
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_clk;
        logic [31:0] entry;

        clock_gate u_entry_gate (
            .clk     (unit_clk),
            .en      (write_sel[i]),
            .test_en (test_en),
            .gclk    (entry_clk)
        );

        // The gate enable is the write strobe, so the gate holds the entry
        always_ff @(posedge entry_clk) begin
            entry <= push_data;
        end

        assign storage[i] = entry;
    end

    // Read in order
    // A one-hot read pointer keeps the head select a plain AND-OR, because
    // the head feeds the lane input path.
    always_ff @(posedge unit_clk) begin
        if (rst || init) begin
            read_sel <= DEPTH'(1);
            count <= '0;
        end else begin
            if (pop) begin
                read_sel <= {read_sel[DEPTH-2:0], read_sel[DEPTH-1]};
            end
            count <= count + (|write_sel) - pop;
        end
    end

    always_comb begin
        head = '0;
        for (int i = 0; i < DEPTH; i++) begin
            head = head | ({32{read_sel[i]}} & storage[i]);
        end
    end

    // Check for overflow and for a pop of an empty FIFO
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(pop && count == '0))
            else $error("lag_fifo: pop of an empty FIFO");
            assert (!((|write_sel) && !pop && count == (PTR_W + 1)'(DEPTH)))
            else $error("lag_fifo: write into a full FIFO");
        end
    end

endmodule
