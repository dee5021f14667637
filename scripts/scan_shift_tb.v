// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real HALF_NS = 5.0;

    reg         clock;
    reg  [7:0]  scan_in;
    wire [7:0]  scan_out;
    wire        pix_ready;
    wire        dep_valid;
    wire [21:0] dep_data;
    wire        dep_sof;
    wire        dep_eol;
    wire        dep_eof;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    // Both clocks from one tester waveform, every other input held
    qpd_top dut (
        .clk       (clock),
        .rst_n     (1'b1),
        .cfg_clk   (clock),
        .cfg_rst_n (1'b1),
        .pix_valid (1'b0),
        .pix_ready (pix_ready),
        .pix_data  (40'd0),
        .pix_sof   (1'b0),
        .pix_eol   (1'b0),
        .pix_eof   (1'b0),
        .dep_valid (dep_valid),
        .dep_ready (1'b1),
        .dep_data  (dep_data),
        .dep_sof   (dep_sof),
        .dep_eol   (dep_eol),
        .dep_eof   (dep_eof),
        .reg_req   (1'b0),
        .reg_we    (1'b0),
        .reg_addr  (8'd0),
        .reg_wdata (32'd0),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_en   (1'b1),
        .scan_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    reg [7:0] pattern [0:65535];
    integer cycles;
    integer cycle;
    integer log;
    string pattern_file;
    string log_file;

    // Apply one pattern bit a cycle while the clock is low, and sample
    // scan_out just ahead of the rising edge
    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
                || !$value$plusargs("log=%s", log_file)) begin
            $display("scan_shift: ERROR +pattern, +cycles and +log are needed");
            $finish;
        end
        $readmemb(pattern_file, pattern, 0, cycles - 1);
        log = $fopen(log_file, "w");
        clock = 1'b0;
        scan_in = 8'd0;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            #1.0 scan_in = pattern[cycle];
            #3.0 $fdisplay(log, "%0d %b", cycle, scan_out);
            #1.0 clock = 1'b1;
            #(HALF_NS) clock = 1'b0;
            if (cycle % 500 == 0) begin
                $display("scan_shift: cycle %0d of %0d", cycle, cycles);
            end
        end
        $fclose(log);
        $display("scan_shift: DONE after %0d cycles", cycles);
        $finish;
    end

endmodule
