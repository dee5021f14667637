// Field band

module field_band (
    input  logic            clk,
    input  logic            test_en,
    input  logic            band_en,
    input  logic [4:0]      band_ce,
    input  logic [4:0]      band_we,
    input  logic [4:0][7:0] band_addr,
    input  logic [4:0][63:0] band_wdata,
    output logic [4:0][63:0] band_rdata
);

    logic buffer_clk;

    // Gate the line buffer macros
    // The ring in u_band4 stays on the root clock because it also runs in
    // autofocus mode, when band_en is low.
    clock_gate u_buffer_gate (
        .clk     (clk),
        .en      (band_en),
        .test_en (test_en),
        .gclk    (buffer_clk)
    );

    sram_band u_band0 (
        .clk   (buffer_clk),
        .ce    (band_ce[0]),
        .we    (band_we[0]),
        .addr  (band_addr[0]),
        .wdata (band_wdata[0]),
        .rdata (band_rdata[0])
    );

    sram_band u_band1 (
        .clk   (buffer_clk),
        .ce    (band_ce[1]),
        .we    (band_we[1]),
        .addr  (band_addr[1]),
        .wdata (band_wdata[1]),
        .rdata (band_rdata[1])
    );

    sram_band u_band2 (
        .clk   (buffer_clk),
        .ce    (band_ce[2]),
        .we    (band_we[2]),
        .addr  (band_addr[2]),
        .wdata (band_wdata[2]),
        .rdata (band_rdata[2])
    );

    sram_band u_band3 (
        .clk   (buffer_clk),
        .ce    (band_ce[3]),
        .we    (band_we[3]),
        .addr  (band_addr[3]),
        .wdata (band_wdata[3]),
        .rdata (band_rdata[3])
    );

    sram_band u_band4 (
        .clk   (clk),
        .ce    (band_ce[4]),
        .we    (band_we[4]),
        .addr  (band_addr[4]),
        .wdata (band_wdata[4]),
        .rdata (band_rdata[4])
    );

    // Check that no line buffer is accessed while its clock is stopped
    always_ff @(posedge clk) begin
        assert ($isunknown(band_ce) || !(|band_ce[3:0] && !band_en && !test_en))
        else $error("field_band: line buffer access with band_en low");
    end

endmodule
