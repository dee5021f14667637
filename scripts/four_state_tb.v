// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

    localparam real CLK_HALF_NS = 0.4545;
    localparam real CFG_HALF_NS = 2.5;
    localparam integer RESET_CYCLES = 4;
    localparam integer RUN_CYCLES = 200;

    reg         clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         cfg_clk = 1'b0;
    reg         cfg_rst_n = 1'b1;
    reg         pix_valid = 1'b0;
    reg  [39:0] pix_data = 40'd0;
    reg         pix_sof = 1'b0;
    reg         pix_eol = 1'b0;
    reg         pix_eof = 1'b0;
    reg         dep_ready = 1'b1;
    reg         reg_req = 1'b0;
    reg         reg_we = 1'b0;
    reg  [7:0]  reg_addr = 8'd0;
    reg  [31:0] reg_wdata = 32'd0;
    reg         scan_en = 1'b0;
    reg         scan_mode = 1'b0;
    reg  [7:0]  scan_in = 8'd0;
    wire        pix_ready;
    wire        dep_valid;
    wire [21:0] dep_data;
    wire        dep_sof;
    wire        dep_eol;
    wire        dep_eof;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [7:0]  scan_out;

    qpd_top dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .cfg_clk   (cfg_clk),
        .cfg_rst_n (cfg_rst_n),
        .pix_valid (pix_valid),
        .pix_ready (pix_ready),
        .pix_data  (pix_data),
        .pix_sof   (pix_sof),
        .pix_eol   (pix_eol),
        .pix_eof   (pix_eof),
        .dep_valid (dep_valid),
        .dep_ready (dep_ready),
        .dep_data  (dep_data),
        .dep_sof   (dep_sof),
        .dep_eol   (dep_eol),
        .dep_eof   (dep_eof),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Clocks, with cfg_clk offset so that no edges meet
    always #(CLK_HALF_NS) clk = ~clk;

    initial begin
        #(1.3);
        forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
    end

    // Edges seen since each pin fell and since it rose
    integer clk_edges = -1;
    integer cfg_edges = -1;
    integer clk_released = -1;
    integer cfg_released = -1;
    integer marker_known = -1;
    integer clk_failures = 0;
    integer cfg_failures = 0;
    integer ack_count = 0;
    integer rdata_unknown = 0;

    always @(posedge clk) begin
        if (clk_edges >= 0) begin
            clk_edges = clk_edges + 1;
        end
        if (clk_released >= 0) begin
            clk_released = clk_released + 1;
        end
    end

    always @(posedge cfg_clk) begin
        if (cfg_edges >= 0) begin
            cfg_edges = cfg_edges + 1;
        end
        if (cfg_released >= 0) begin
            cfg_released = cfg_released + 1;
        end
    end

    // Check the clk outputs between edges
    // The handshake outputs must be known from the third edge after the pin
    // falls, and the markers once the internal reset has ended.
    always @(negedge clk) begin
        if (clk_edges >= 3 && ^{pix_ready, dep_valid} === 1'bx) begin
            clk_failures = clk_failures + 1;
            if (clk_failures <= 5) begin
                $display("four_state: FAIL at %0.3f ns, clk edge %0d after the fall: pix_ready %b dep_valid %b",
                         $realtime, clk_edges, pix_ready, dep_valid);
            end
        end
        if (clk_edges >= 0 && marker_known < 0 && ^{dep_sof, dep_eol, dep_eof} !== 1'bx) begin
            marker_known = clk_edges;
        end
        if (clk_released >= 4 && ^{dep_sof, dep_eol, dep_eof} === 1'bx) begin
            clk_failures = clk_failures + 1;
            if (clk_failures <= 5) begin
                $display("four_state: FAIL at %0.3f ns, clk edge %0d after the rise: dep_sof %b dep_eol %b dep_eof %b",
                         $realtime, clk_released, dep_sof, dep_eol, dep_eof);
            end
        end
    end

    // Check the register port between cfg_clk edges
    always @(negedge cfg_clk) begin
        if (cfg_edges >= 3) begin
            if (^reg_ack === 1'bx) begin
                cfg_failures = cfg_failures + 1;
                if (cfg_failures <= 5) begin
                    $display("four_state: FAIL at %0.3f ns, cfg_clk edge %0d after the fall: reg_ack %b",
                             $realtime, cfg_edges, reg_ack);
                end
            end
            if (reg_ack === 1'b1) begin
                ack_count = ack_count + 1;
                if (^reg_rdata === 1'bx) begin
                    rdata_unknown = rdata_unknown + 1;
                end
            end
        end
    end

    function integer unknown_bits;
        input [31:0] value;
        integer i;
        begin
            unknown_bits = 0;
            for (i = 0; i < 32; i = i + 1) begin
                if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
                    unknown_bits = unknown_bits + 1;
                end
            end
        end
    endfunction

    initial begin
        // Run a few clocks from the unknown start
        repeat (3) @(negedge cfg_clk);
        $display("four_state: outputs before reset: pix_ready %b dep_valid %b reg_ack %b", pix_ready, dep_valid, reg_ack);

        // Pull both pins low together for the minimum length
        @(negedge clk);
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        clk_edges = 0;
        cfg_edges = 0;
        $display("four_state: both resets low at %0.3f ns", $realtime);
        fork
            begin
                repeat (RESET_CYCLES) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
                clk_released = 0;
                $display("four_state: rst_n high at %0.3f ns", $realtime);
            end
            begin
                repeat (RESET_CYCLES) @(posedge cfg_clk);
                @(negedge cfg_clk);
                cfg_rst_n = 1'b1;
                cfg_released = 0;
                $display("four_state: cfg_rst_n high at %0.3f ns", $realtime);
            end
        join

        // Read the identifier in the first cycle after the reset ends
        repeat (RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        reg_req = 1'b1;
        @(posedge cfg_clk);
        @(negedge cfg_clk);
        reg_req = 1'b0;
        $display("four_state: reg_ack %b reg_rdata %h after a read of ID", reg_ack, reg_rdata);

        // Check the identifier and its revision ties
        if (reg_ack !== 1'b1 || reg_rdata !== 32'h5150_4405) begin
            $display("four_state: FAIL ID read %h with reg_ack %b, expected 51504405", reg_rdata, reg_ack);
            cfg_failures = cfg_failures + 1;
        end

        // Read STATUS at the next edge that can take a request
        @(negedge cfg_clk);
        reg_addr = 8'h28;
        reg_req = 1'b1;
        @(posedge cfg_clk);
        @(negedge cfg_clk);
        reg_req = 1'b0;
        reg_addr = 8'h00;
        $display("four_state: reg_ack %b reg_rdata %h after a read of STATUS", reg_ack, reg_rdata);

        // Check that BUSY and DONE are known and 0 after the reset
        if (reg_ack !== 1'b1 || reg_rdata !== 32'h0000_0000) begin
            $display("four_state: FAIL STATUS read %h with reg_ack %b, expected 00000000", reg_rdata, reg_ack);
            cfg_failures = cfg_failures + 1;
        end

        // Let the engine run idle
        repeat (RUN_CYCLES) @(negedge clk);
        $display("four_state: ran %0d clk and %0d cfg_clk edges from the reset", clk_edges, cfg_edges);
        $display("four_state: info: dep_sof, dep_eol and dep_eof known from clk edge %0d after the fall", marker_known);
        $display("four_state: info: dep_data %b (%0d unknown bits)", dep_data, unknown_bits({10'd0, dep_data}));
        $display("four_state: info: reg_rdata %h (%0d unknown bits), unknown in %0d of %0d acknowledged cycles",
                 reg_rdata, unknown_bits(reg_rdata), rdata_unknown, ack_count);
        if (ack_count != 2) begin
            $display("four_state: FAIL %0d reg_ack cycles for two requests", ack_count);
            cfg_failures = cfg_failures + 1;
        end
        if (clk_failures + cfg_failures == 0) begin
            $display("four_state: result PASS");
        end else begin
            $display("four_state: result FAIL, %0d clk and %0d cfg_clk samples unknown", clk_failures, cfg_failures);
        end
        $finish;
    end

endmodule
