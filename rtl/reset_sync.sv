// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst,
    output logic rst_early
);

    logic [1:0] release_q;
    logic [1:0] align_q;

    // Assert asynchronously, release on the clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_q <= 2'b00;
        end else begin
            release_q <= {release_q[0], 1'b1};
        end
    end

    // Align the assertion to the clock too, so that every flop of the domain
    // enters and leaves reset on the same edge.
    always_ff @(posedge clk) begin
        align_q <= {align_q[0], ~release_q[1]};
    end

    assign rst = align_q[1];

    // Start one edge ahead of rst and end with it
    // The port handshake flops take this copy, so that they are already 0 in
    // the cycle that ends at the first edge of the reset and no transfer is
    // taken into logic that the reset is clearing.
    assign rst_early = align_q[0] | align_q[1];

endmodule
