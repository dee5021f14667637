// Engine testbench

`timescale 1ns/1ps

module qpd_tb;

    // Register map
    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_WIDTH = 8'h04;
    localparam logic [7:0] ADDR_HEIGHT = 8'h08;
    localparam logic [7:0] ADDR_PASSES = 8'h0C;
    localparam logic [7:0] ADDR_RANGE1 = 8'h18;
    localparam logic [7:0] ADDR_COMMIT = 8'h24;
    localparam logic [7:0] ADDR_STATUS = 8'h28;
    localparam logic [7:0] ADDR_ERROR = 8'h2C;
    localparam logic [31:0] ID_VALUE = 32'h5150_4401;
    localparam int RW_COUNT = 8;

    // Vector storage
    localparam int STIM_DEPTH = 1 << 17;
    localparam int POINT_DEPTH = 1 << 16;
    localparam int STRIPE_DEPTH = 256;
    localparam logic [24:0] POINT_END = 25'h1FF_FFFF;

    // Bench limits
    localparam int WATCHDOG_CYCLES = 20000;
    localparam int ERROR_LIMIT = 20;
    localparam int QUIET_CYCLES = 2048;
    localparam int IDLE_CYCLES = 4000;
    localparam int LONG_STALL_CYCLES = 5000;
    localparam real CFG_PERIOD_NS = 5.0;

    // Random streams
    localparam int SOURCE = 0;
    localparam int SINK = 1;
    localparam int MISC = 2;

    // Ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        cfg_clk = 1'b0;
    logic        cfg_rst_n = 1'b1;
    logic        pix_valid = 1'b0;
    logic        pix_ready;
    logic [39:0] pix_data = '0;
    logic        pix_sof = 1'b0;
    logic        pix_eol = 1'b0;
    logic        pix_eof = 1'b0;
    logic        dep_valid;
    logic        dep_ready = 1'b0;
    logic [21:0] dep_data;
    logic        dep_sof;
    logic        dep_eol;
    logic        dep_eof;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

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

    // Run selection
    string test_name;
    string case_name;
    int seed;
    real period_ns;
    real clk_high_ns;
    real clk_low_ns;
    real cfg_phase_ns;

    // Vectors
    logic [47:0] stim [STIM_DEPTH];
    logic [24:0] expected_point [POINT_DEPTH];
    logic [24:0] default_point [POINT_DEPTH];
    logic [31:0] info [2];
    int stim_count;
    int expected_count;
    int default_count;
    int sof_point [STRIPE_DEPTH];
    int stripe_count;
    int stim_sof_count;

    // Shadow of the register file
    logic [31:0] working [RW_COUNT];
    logic [31:0] committed [RW_COUNT];

    // Bookkeeping
    logic [31:0] rng [3];
    int errors = 0;
    int clk_cycle = 0;
    int cfg_cycle = 0;
    int last_progress_cycle = 0;
    real clk_fall_time = -1.0;
    int cells_taken = 0;
    int points_received = 0;
    int discarded_cells = 0;
    int stripes_started = 0;
    bit stripe_open = 1'b0;
    int stripe_left = 0;

    // Reset tracking per domain
    int clk_fall_edges = 0;
    int clk_rise_edges = 100;
    bit clk_reset_edge = 1'b0;
    bit clk_armed = 1'b0;
    int cfg_fall_edges = 0;
    int cfg_rise_edges = 100;
    bit cfg_reset_edge = 1'b0;
    bit cfg_armed = 1'b0;
    bit ack_due = 1'b0;

    // Depth port state
    bit held_valid = 1'b0;
    bit held_ready = 1'b0;
    logic [24:0] held_point = '0;
    int exp_index = 0;
    int exp_stripe = 0;
    int exp_row = 0;
    int exp_col = 0;
    int row_width = 0;
    bit capture_mode = 1'b0;
    bit capture_eof = 1'b0;
    int capture_count = 0;
    logic [24:0] capture [POINT_DEPTH];

    // Traffic shaping
    int source_mode = 0;
    int sink_mode = 0;
    int sink_stall = 0;
    bit long_stall_done = 1'b0;

    // Throughput measurement
    bit steady_window = 1'b0;
    int steady_drops = 0;
    int first_eol_cycle = -1;
    int first_eol_points = 0;
    int last_eol_cycle = -1;
    int last_eol_points = 0;
    real window_start_ns = 0.0;
    real window_end_ns = 0.0;

    // Register master
    bit reg_busy = 1'b0;
    bit reg_now = 1'b0;
    bit reg_chain = 1'b0;

    // Stimulus control
    bit stim_running = 1'b0;
    bit stim_abort = 1'b0;
    bit probes_on = 1'b0;
    bit hold_sof = 1'b0;
    bit skip_cells = 1'b0;
    bit first_reset_done = 1'b0;
    int stim_stripe = -1;
    int stim_position = 0;
    int stim_stripe_cells = 0;
    int skip_hold_edges = 0;
    int mid_reset_cell = 0;

    // ------------------------------------------------------------------
    // Utilities

    function automatic void finish_bench();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        end
        $finish;
    endfunction

    function automatic void fail(input string message);
        errors++;
        $display("ERROR at %t: %s", $realtime, message);
        if (errors >= ERROR_LIMIT) begin
            $display("Stopping after %0d errors", errors);
            finish_bench();
        end
    endfunction

    // Draw from one of the xorshift streams
    function automatic logic [31:0] draw(input int stream);
        logic [31:0] value;
        value = rng[stream];
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        rng[stream] = value;
        return value;
    endfunction

    function automatic int draw_range(input int stream, input int low, input int high);
        return low + int'(draw(stream) % 32'(high - low + 1));
    endfunction

    function automatic real edge_distance(input real when, input real first_edge, input real period);
        real phase;
        phase = when - first_edge;
        phase = phase - period * $floor(phase / period);
        return (phase < period - phase) ? phase : period - phase;
    endfunction

    // Wait a random time that keeps clear of the rising edges of both clocks
    task automatic wait_random_phase(input real span_ns);
        real delay;
        real when;
        do begin
            delay = 0.001 * real'(draw_range(MISC, 0, int'(span_ns * 1000.0)));
            when = $realtime + delay;
        end while (edge_distance(when, clk_low_ns, period_ns) < 0.03 ||
                   edge_distance(when, cfg_phase_ns, CFG_PERIOD_NS) < 0.03);
        #(delay);
    endtask

    function automatic logic [24:0] port_point();
        return {dep_eof, dep_eol, dep_sof, dep_data};
    endfunction

    function automatic string point_text(input logic [24:0] point);
        string text;
        if (point == POINT_END) begin
            return "no point (end of list)";
        end
        text = $sformatf("sx %0d sy %0d conf %0d", $signed(point[21:14]), $signed(point[13:6]), point[5:0]);
        if (point[22]) begin
            text = {text, " sof"};
        end
        if (point[23]) begin
            text = {text, " eol"};
        end
        if (point[24]) begin
            text = {text, " eof"};
        end
        return text;
    endfunction

    function automatic int rw_index(input logic [7:0] addr);
        return int'(addr[7:2]) - 1;
    endfunction

    function automatic logic [7:0] rw_addr(input int index);
        return 8'((index + 1) * 4);
    endfunction

    function automatic logic [31:0] rw_default(input int index);
        case (index)
            0: return 32'd256;
            1: return 32'd3072;
            2: return 32'd8;
            3: return 32'h0000_0A02;
            4: return 32'hC9D7_E5F3;
            5: return 32'h919F_ADBB;
            6: return 32'h5967_7583;
            default: return 32'h212F_3D4B;
        endcase
    endfunction

    function automatic logic [31:0] rw_mask(input int index);
        case (index)
            0: return 32'h0000_01FF;
            1: return 32'h0000_1FFF;
            2: return 32'h0000_000F;
            3: return 32'h0000_0F07;
            default: return 32'hFFFF_FFFF;
        endcase
    endfunction

    function automatic void shadow_defaults();
        for (int i = 0; i < RW_COUNT; i++) begin
            working[i] = rw_default(i);
            committed[i] = rw_default(i);
        end
    endfunction

    function automatic void shadow_write(input logic [7:0] addr, input logic [31:0] data);
        int index;
        index = rw_index(addr);
        if (index >= 0 && index < RW_COUNT) begin
            working[index] = data;
        end else if (addr[7:2] == ADDR_COMMIT[7:2]) begin
            committed = working;
        end
    endfunction

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------
    // Vectors

    task automatic load_case(input string name);
        string folder;
        folder = {"tests/cases/", name, "/"};
        if (!file_exists({folder, "info.hex"}) || !file_exists({folder, "stim.hex"}) ||
            !file_exists({folder, "expect.hex"})) begin
            fail({"case ", name, " is missing"});
            finish_bench();
        end
        $readmemh({folder, "info.hex"}, info);
        stim_count = int'(info[0]);
        expected_count = int'(info[1]);
        if (stim_count > STIM_DEPTH || expected_count >= POINT_DEPTH) begin
            fail({"case ", name, " is larger than the bench's storage"});
            finish_bench();
        end
        $readmemh({folder, "stim.hex"}, stim, 0, stim_count - 1);
        $readmemh({folder, "expect.hex"}, expected_point, 0, expected_count);
        if (expected_point[expected_count] != POINT_END) begin
            fail({"expect.hex of ", name, " does not end where info.hex says"});
        end

        // Index the first point of every stripe
        stripe_count = 0;
        for (int i = 0; i < expected_count; i++) begin
            if (expected_point[i][22] && stripe_count < STRIPE_DEPTH) begin
                sof_point[stripe_count] = i;
                stripe_count++;
            end
        end
        stim_sof_count = 0;
        for (int i = 0; i < stim_count; i++) begin
            if (stim[i][47:44] == 4'h2 && stim[i][40]) begin
                stim_sof_count++;
            end
        end
        $display("Case %s: %0d commands, %0d points in %0d stripes", name, stim_count, expected_count, stripe_count);
    endtask

    // Load the points of the case's cells under the default registers
    task automatic load_reference();
        string path;
        path = {"tests/cases/", case_name, "/expect_defaults.hex"};
        if (!file_exists(path)) begin
            path = "tests/cases/workload/expect.hex";
        end
        if (!file_exists(path)) begin
            fail({path, " is missing"});
            finish_bench();
        end
        for (int i = 0; i < POINT_DEPTH; i++) begin
            default_point[i] = POINT_END;
        end
        $readmemh(path, default_point);
        default_count = 0;
        while (default_count < POINT_DEPTH - 1 && default_point[default_count] != POINT_END) begin
            default_count++;
        end
        $display("Points under the defaults from %s: %0d", path, default_count);
    endtask

    function automatic int first_cell_command();
        for (int i = 0; i < stim_count; i++) begin
            if (stim[i][47:44] == 4'h2) begin
                return i;
            end
        end
        return stim_count;
    endfunction

    // Cells from a command up to the next cell with sof
    function automatic int stripe_cells_from(input int first);
        int count;
        count = 0;
        for (int i = first; i < stim_count; i++) begin
            if (stim[i][47:44] == 4'h2) begin
                if (stim[i][40] && i != first) begin
                    return count;
                end
                count++;
            end
        end
        return count;
    endfunction

    function automatic int stripe_points(input int stripe);
        if (stripe + 1 < stripe_count) begin
            return sof_point[stripe + 1] - sof_point[stripe];
        end
        return expected_count - sof_point[stripe];
    endfunction

    // Expect the points from the first point of a stripe on
    function automatic void resume_at(input int stripe);
        stripes_started = stripe;
        exp_index = (stripe < stripe_count) ? sof_point[stripe] : expected_count;
    endfunction

    // ------------------------------------------------------------------
    // Clocks

    task automatic drive_clk();
        #(clk_low_ns);
        forever begin
            clk = 1'b1;
            #(clk_high_ns);
            clk_fall_time = $realtime;
            clk = 1'b0;
            #(clk_low_ns);
        end
    endtask

    task automatic drive_cfg_clk();
        #(cfg_phase_ns);
        forever begin
            cfg_clk = 1'b1;
            #(CFG_PERIOD_NS / 2.0);
            cfg_clk = 1'b0;
            #(CFG_PERIOD_NS / 2.0);
        end
    endtask

    // ------------------------------------------------------------------
    // Monitors

    always @(negedge rst_n) clk_fall_edges = 0;
    always @(posedge rst_n) clk_rise_edges = 0;
    always @(negedge cfg_rst_n) cfg_fall_edges = 0;
    always @(posedge cfg_rst_n) cfg_rise_edges = 0;

    // Record a cell taken by the pixel port and count stripes by position
    function automatic void cell_taken();
        int cells;
        cells_taken++;
        last_progress_cycle = clk_cycle;
        if (!stripe_open) begin
            if (pix_sof) begin
                cells = int'(committed[0][8:0]) * int'(committed[1][12:0]);
                stripe_open = cells > 1;
                stripe_left = cells - 1;
                stripes_started++;
            end else begin
                discarded_cells++;
            end
        end else begin
            stripe_left--;
            if (stripe_left <= 0) begin
                stripe_open = 1'b0;
            end
        end
    endfunction

    // Compare a point taken from the depth port with the list
    function automatic void receive_point(input logic [24:0] got);
        logic [24:0] want;
        points_received++;
        last_progress_cycle = clk_cycle;
        if (capture_mode) begin
            if (capture_count < POINT_DEPTH) begin
                capture[capture_count] = got;
            end
            capture_count++;
            capture_eof |= got[24];
            return;
        end
        if (exp_index >= expected_count) begin
            fail($sformatf("unexpected point after the last expected one: %s", point_text(got)));
            return;
        end
        want = expected_point[exp_index];

        // Locate the point in its stripe
        if (want[22]) begin
            exp_row = 0;
            exp_col = 0;
            for (int i = 0; i < stripe_count; i++) begin
                if (sof_point[i] == exp_index) begin
                    exp_stripe = i;
                end
            end
        end
        if (got != want) begin
            fail($sformatf("point %0d (stripe %0d, row %0d, column %0d): expected %s, seen %s",
                           exp_index, exp_stripe, exp_row, exp_col, point_text(want), point_text(got)));
        end

        // Stall the sink in the middle of some rows
        if (sink_mode == 1 && row_width > 0 && exp_col == row_width / 2 && exp_row % 4 == 1) begin
            sink_stall = draw_range(SINK, 64, 320);
        end

        // Time whole rows of the first stripe
        if (want[23] && exp_stripe == 0) begin
            if (first_eol_cycle < 0) begin
                first_eol_cycle = clk_cycle;
                first_eol_points = points_received;
            end else begin
                last_eol_cycle = clk_cycle;
                last_eol_points = points_received;
            end
        end
        if (want[24] && exp_stripe == 0) begin
            window_end_ns = $realtime;
        end

        // Step the position
        if (want[23]) begin
            row_width = exp_col + 1;
            exp_row++;
            exp_col = 0;
        end else begin
            exp_col++;
        end
        exp_index++;
    endfunction

    // Sample both ports on the clock edge, before the edge takes effect
    always @(posedge clk) begin : clk_monitor
        clk_cycle++;

        // Check the outputs after an edge that the domain's reset has seen
        if (clk_armed && clk_reset_edge) begin
            if (pix_ready) begin
                fail("pix_ready is high during reset");
            end
            if (dep_valid) begin
                fail("dep_valid is high during reset");
            end
        end

        // Check that a stalled point holds
        if (clk_armed && !clk_reset_edge && held_valid && !held_ready) begin
            if (!dep_valid) begin
                fail($sformatf("dep_valid fell before the point was taken (%s)", point_text(held_point)));
            end else if (port_point() != held_point) begin
                fail($sformatf("stalled point changed from %s to %s", point_text(held_point), point_text(port_point())));
            end
        end

        // Record the transfers of this edge
        if (clk_armed && pix_valid && pix_ready) begin
            cell_taken();
        end
        if (clk_armed && dep_valid && dep_ready) begin
            receive_point(port_point());
        end
        if (steady_window && pix_valid && !pix_ready) begin
            steady_drops++;
        end

        // Classify this edge
        if (rst_n) begin
            clk_rise_edges++;
            clk_reset_edge = clk_rise_edges <= 4;
        end else begin
            clk_fall_edges++;
            clk_reset_edge = clk_fall_edges >= 3;
        end
        if (clk_reset_edge) begin
            clk_armed = 1'b1;
            stripe_open = 1'b0;
        end
        held_valid = dep_valid;
        held_ready = dep_ready;
        held_point = port_point();

        // Stop a run that makes no progress
        if (clk_cycle - last_progress_cycle > WATCHDOG_CYCLES) begin
            fail($sformatf("watchdog: no cell, point or register access for %0d clocks (cells %0d, points %0d of %0d)",
                           WATCHDOG_CYCLES, cells_taken, exp_index, expected_count));
            finish_bench();
        end
    end

    // Check that every request taken is acknowledged in the next cycle, once
    always @(posedge cfg_clk) begin : cfg_monitor
        cfg_cycle++;
        if (cfg_armed) begin
            if (ack_due && !reg_ack) begin
                fail("reg_ack missing in the cycle after a request was taken");
            end
            if (!ack_due && reg_ack) begin
                fail(cfg_reset_edge ? "reg_ack is high during reset" : "reg_ack without a request taken in the cycle before");
            end
        end
        if (reg_ack) begin
            last_progress_cycle = clk_cycle;
        end

        // Classify this edge
        if (cfg_rst_n) begin
            cfg_rise_edges++;
            cfg_reset_edge = cfg_rise_edges <= 4;
        end else begin
            cfg_fall_edges++;
            cfg_reset_edge = cfg_fall_edges >= 3;
        end
        ack_due = cfg_armed && !cfg_reset_edge && reg_req && !reg_ack;
        if (cfg_reset_edge) begin
            cfg_armed = 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Depth sink

    task automatic drive_sink();
        forever begin
            @(negedge clk);
            if (sink_mode == 0) begin
                dep_ready = 1'b1;
            end else if (sink_stall > 0) begin
                dep_ready = 1'b0;
                sink_stall--;
            end else begin
                dep_ready = draw_range(SINK, 0, 7) != 0;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Pixel source

    task automatic align_clk();
        if ($realtime != clk_fall_time) begin
            @(negedge clk);
        end
    endtask

    // Leave random gaps, with junk on the data lines
    task automatic source_gap();
        int gap;
        logic [63:0] junk;
        gap = 0;
        if (draw_range(SOURCE, 0, 1023) == 0) begin
            gap = draw_range(SOURCE, 64, 255);
        end else if (draw_range(SOURCE, 0, 3) == 0) begin
            gap = draw_range(SOURCE, 1, 3);
        end
        if (gap > 0) begin
            pix_valid = 1'b0;
            repeat (gap) begin
                junk = {draw(SOURCE), draw(SOURCE)};
                pix_data = junk[39:0];
                {pix_sof, pix_eol, pix_eof} = junk[42:40];
                @(negedge clk);
            end
        end
    endtask

    // Offer one cell and hold it until the port takes it
    task automatic offer_cell(input logic [42:0] quad, input bit stop_on_reset, output bit taken);
        int taken_before;
        align_clk();
        if (source_mode == 1) begin
            source_gap();
        end
        pix_data = quad[39:0];
        pix_sof = quad[40];
        pix_eol = quad[41];
        pix_eof = quad[42];
        pix_valid = 1'b1;
        taken_before = cells_taken;
        taken = 1'b0;
        forever begin
            @(negedge clk);
            if (cells_taken != taken_before) begin
                taken = 1'b1;
                break;
            end
            if (stim_abort || (stop_on_reset && !rst_n)) begin
                break;
            end
        end

        // Drop pix_valid in the same time step, so that a cell is never offered twice.
        // The next call raises it again before the next edge when cells follow back to back.
        pix_valid = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Register master

    task automatic reg_acquire();
        while (reg_busy) begin
            @(negedge cfg_clk);
        end
        reg_busy = 1'b1;
    endtask

    task automatic reg_release();
        reg_busy = 1'b0;
    endtask

    // Run one request on the port, which the caller holds
    task automatic reg_transfer(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata);
        int waited;
        if (reg_now) begin
            reg_now = 1'b0;
        end else begin
            @(negedge cfg_clk);
        end
        reg_req = 1'b1;
        reg_we = we;
        reg_addr = addr;
        reg_wdata = wdata;
        waited = 0;
        do begin
            @(negedge cfg_clk);
            waited++;
        end while (!reg_ack && waited < 16);
        rdata = reg_rdata;

        // Keep the request up in the ack cycle when the next one follows at once
        if (reg_chain && reg_ack) begin
            reg_chain = 1'b0;
            reg_now = 1'b1;
        end else begin
            reg_req = 1'b0;
        end
        if (!reg_ack) begin
            fail($sformatf("no reg_ack for a %s of address %02h", we ? "write" : "read", addr));
            return;
        end
        if (we && rdata != 0) begin
            fail($sformatf("write of address %02h acknowledged with reg_rdata %08h", addr, rdata));
        end
        if (we) begin
            shadow_write(addr, wdata);
        end
    endtask

    task automatic reg_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
        reg_acquire();
        reg_transfer(we, addr, wdata, rdata);
        reg_release();
    endtask

    task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        reg_access(1'b1, addr, data, rdata);
    endtask

    // Read a register and compare the bits of a mask
    task automatic reg_expect(input logic [7:0] addr, input logic [31:0] value, input logic [31:0] mask,
                              input string what);
        logic [31:0] rdata;
        reg_access(1'b0, addr, '0, rdata);
        if ((rdata & mask) != (value & mask)) begin
            fail($sformatf("%s: read %08h from address %02h, expected %08h (mask %08h)", what, rdata, addr, value, mask));
        end
    endtask

    // Read as the caller holds the port
    task automatic reg_expect_held(input logic [7:0] addr, input logic [31:0] value, input string what);
        logic [31:0] rdata;
        reg_transfer(1'b0, addr, '0, rdata);
        if (rdata != value) begin
            fail($sformatf("%s: read %08h from address %02h, expected %08h", what, rdata, addr, value));
        end
    endtask

    // ------------------------------------------------------------------
    // Resets

    task automatic wait_clk_reset_active();
        do begin
            @(negedge clk);
        end while (rst_n || clk_fall_edges < 3);
    endtask

    task automatic wait_clk_reset_end();
        do begin
            @(negedge clk);
        end while (!rst_n || clk_rise_edges < 4);
    endtask

    task automatic wait_cfg_reset_end();
        do begin
            @(negedge cfg_clk);
        end while (!cfg_rst_n || cfg_rise_edges < 4);
    endtask

    // Pull rst_n low at a random phase for exactly a number of clk cycles
    task automatic clk_reset_pulse(input int cycles);
        wait_random_phase(period_ns);
        rst_n = 1'b0;
        $display("rst_n low at %t for %0d cycles", $realtime, cycles);
        #(real'(cycles) * period_ns);
        rst_n = 1'b1;
    endtask

    // Check every register against its default, as the caller holds the port
    task automatic check_defaults();
        reg_expect_held(ADDR_ID, ID_VALUE, "ID after cfg_rst_n");
        for (int i = 0; i < RW_COUNT; i++) begin
            reg_expect_held(rw_addr(i), rw_default(i), "default after cfg_rst_n");
        end
        reg_expect_held(ADDR_ERROR, 32'h0, "ERROR after cfg_rst_n");
    endtask

    // Write back the committed and working sets that a cfg_clk reset lost
    task automatic restore_registers(input logic [31:0] keep_committed [RW_COUNT],
                                     input logic [31:0] keep_working [RW_COUNT]);
        logic [31:0] rdata;
        for (int i = 0; i < RW_COUNT; i++) begin
            reg_transfer(1'b1, rw_addr(i), keep_committed[i], rdata);
        end
        reg_transfer(1'b1, ADDR_COMMIT, 32'h1, rdata);
        for (int i = 0; i < RW_COUNT; i++) begin
            if (keep_working[i] != keep_committed[i]) begin
                reg_transfer(1'b1, rw_addr(i), keep_working[i], rdata);
            end
        end
    endtask

    task automatic wait_events(input int target);
        while (cells_taken + points_received < target) begin
            @(negedge clk);
        end
    endtask

    // ------------------------------------------------------------------
    // Command list

    task automatic wait_points(input int count);
        while (exp_index < count && !stim_abort) begin
            @(negedge clk);
        end
    endtask

    // Poll STATUS until BUSY reads 0
    task automatic wait_not_busy();
        logic [31:0] rdata;
        int polls;
        polls = 0;
        do begin
            if (polls > 0) begin
                repeat (8) @(negedge cfg_clk);
            end
            reg_access(1'b0, ADDR_STATUS, '0, rdata);
            polls++;
        end while (rdata[0] && polls < 2000 && !stim_abort);
        if (rdata[0]) begin
            fail("STATUS.BUSY stays 1 after every point was received");
        end
    endtask

    // Wait for every point of the stripes started so far, then for an idle engine
    task automatic sync_engine();
        int count;
        pix_valid = 1'b0;
        count = (stripes_started < stripe_count) ? sof_point[stripes_started] : expected_count;
        wait_points(count);
        if (!stim_abort) begin
            wait_not_busy();
        end
    endtask

    // Fork a read of STATUS that expects BUSY in the middle of a stripe
    task automatic probe_busy();
        fork
            begin
                logic [31:0] rdata;
                reg_access(1'b0, ADDR_STATUS, '0, rdata);
                if (!rdata[0]) begin
                    fail("STATUS.BUSY reads 0 in the middle of a stripe");
                end
            end
        join_none
    endtask

    task automatic run_stim(input int first, input bit config_only);
        int index;
        logic [47:0] command;
        logic [31:0] rdata;
        stim_running = 1'b1;
        index = first;
        while (index < stim_count && !stim_abort) begin
            command = stim[index];
            if (command[47:44] == 4'h0 || (config_only && command[47:44] == 4'h2)) begin
                break;
            end
            if (command[47:44] != 4'h2) begin
                pix_valid = 1'b0;
            end
            case (command[47:44])
                4'h1: begin
                    reg_access(1'b1, command[39:32], command[31:0], rdata);
                end
                4'h2: begin
                    stim_cell(index);
                end
                4'h3: begin
                    reg_access(1'b0, command[39:32], '0, rdata);
                    if (rdata != command[31:0] && !stim_abort) begin
                        fail($sformatf("command %0d: read %08h from address %02h, expected %08h",
                                       index, rdata, command[39:32], command[31:0]));
                    end
                end
                4'h4: begin
                    sync_engine();
                end
                default: begin
                    fail($sformatf("command %0d has an unknown opcode", index));
                end
            endcase
            index++;
        end
        pix_valid = 1'b0;
        stim_running = 1'b0;
    endtask

    task automatic stim_cell(input int index);
        logic [42:0] quad;
        bit taken;
        int cells;
        quad = stim[index][42:0];

        // Run the hooks of a stripe start
        if (quad[40]) begin
            stim_stripe++;
            stim_position = 0;
            stim_stripe_cells = stripe_cells_from(index);
            before_stripe(index);
        end else begin
            stim_position++;
        end
        if (skip_cells) begin
            return;
        end

        // Measure the input in steady state
        cells = int'(committed[0][8:0]);
        if (test_name == "workload" && stim_stripe == 0 && stim_position == 2 * cells) begin
            steady_window = 1'b1;
        end
        if (probes_on && stim_stripe >= 0 && stim_position == stim_stripe_cells / 2) begin
            probe_busy();
        end
        if (test_name == "rst_clk" && stim_stripe == 1 && stim_position == mid_reset_cell) begin
            abort_and_skip(quad);
            return;
        end

        offer_cell(quad, 1'b0, taken);
        if (quad[42]) begin
            steady_window = 1'b0;
            if (sink_mode == 1) begin
                sink_stall += draw_range(SINK, 200, 600);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Reset scenarios

    // Hooks that run before a cell with sof is offered
    task automatic before_stripe(input int index);
        if (test_name == "rst_clk") begin
            if (skip_cells) begin
                release_after_skip();
            end else if (stim_stripe == 1) begin
                wait (first_reset_done);
                check_discards();
                sweep_clk_reset(index);
                mid_reset_cell = draw_range(MISC, 16, stim_stripe_cells - 16);
            end
        end
        if (test_name == "rst_cfg") begin
            if (stim_stripe == 1) begin
                junk_cell();
                hold_sof = 1'b1;
                fork
                    cfg_reset_mid_traffic(draw_range(MISC, 1, stim_stripe_cells + stripe_points(1) - 8));
                join_none
            end else begin
                wait (!hold_sof);
            end
        end
    endtask

    // Offer one cell without sof and check that SOF_ERR is set
    task automatic junk_cell();
        bit taken;
        logic [63:0] junk;
        junk = {draw(MISC), draw(MISC)};
        offer_cell({3'b000, junk[39:0]}, 1'b0, taken);
        pix_valid = 1'b0;
        repeat (8) @(negedge cfg_clk);
        reg_expect(ADDR_ERROR, 32'h1, 32'h1, "SOF_ERR after a cell outside a stripe");
    endtask

    // rst_n alone in mid-traffic, at the minimum length; the source goes on offering the aborted stripe
    task automatic clk_reset_mid_traffic(input int target);
        wait_events(target);
        discarded_cells = 0;
        fork
            begin
                #(0.1);
                reg_expect(ADDR_WIDTH, working[0], '1, "register port during rst_n");
                reg_expect(ADDR_PASSES, working[2], '1, "register port during rst_n");
            end
        join_none
        fork
            clk_reset_pulse(4);
        join_none
        wait_clk_reset_active();
        resume_at(stripes_started);
        wait_clk_reset_end();
        first_reset_done = 1'b1;
    endtask

    // Check that the cells discarded after rst_n set SOF_ERR alone, then clear it
    task automatic check_discards();
        repeat (8) @(negedge cfg_clk);
        if (discarded_cells > 0) begin
            $display("%0d cells were discarded after rst_n", discarded_cells);
            reg_expect(ADDR_ERROR, 32'h1, '1, "SOF_ERR after discarded cells");
            reg_write(ADDR_ERROR, 32'h1);
        end
        reg_expect(ADDR_ERROR, 32'h0, '1, "ERROR before the next stripe");
    endtask

    // Pull rst_n in each cycle of the configuration transfer, then offer the stripe again
    task automatic sweep_clk_reset(input int first);
        int saved;
        int index;
        bit taken;
        saved = stripes_started;
        wait_points(sof_point[saved < stripe_count ? saved : 0]);
        wait_not_busy();
        for (int offset = 0; offset < 48; offset++) begin
            fork
                begin
                    repeat (offset) @(negedge clk);
                    clk_reset_pulse(4);
                end
            join_none
            index = first;
            while (rst_n && index < stim_count && stim[index][47:44] == 4'h2) begin
                offer_cell(stim[index][42:0], 1'b1, taken);
                if (taken) begin
                    index++;
                end
            end
            pix_valid = 1'b0;
            wait_clk_reset_active();
            resume_at(saved);
            wait_clk_reset_end();
        end
        $display("rst_n swept over 48 cycles from the start of stripe %0d", saved);
    endtask

    // Pull rst_n in the middle of a stripe, keep it low while registers are read, and skip the stripe
    task automatic abort_and_skip(input logic [42:0] quad);
        pix_data = quad[39:0];
        pix_sof = quad[40];
        pix_eol = quad[41];
        pix_eof = quad[42];
        pix_valid = 1'b1;
        wait_random_phase(period_ns);
        rst_n = 1'b0;
        $display("rst_n low at %t in the middle of stripe %0d", $realtime, stim_stripe);
        @(negedge clk);
        pix_valid = 1'b0;
        wait_clk_reset_active();
        resume_at(stripes_started);
        reg_expect(ADDR_WIDTH, working[0], '1, "register port during rst_n");
        reg_expect(ADDR_HEIGHT, working[1], '1, "register port during rst_n");
        skip_hold_edges = 4 + draw_range(MISC, 0, 40);
        skip_cells = 1'b1;
    endtask

    // End the long reset and offer the next stripe in the first cycle after it
    task automatic release_after_skip();
        while (clk_fall_edges < skip_hold_edges) begin
            @(negedge clk);
        end
        wait_random_phase(period_ns);
        rst_n = 1'b1;
        wait_clk_reset_end();
        skip_cells = 1'b0;
        $display("rst_n ended, stripe %0d offered in the first cycle after it", stim_stripe);
    endtask

    // cfg_rst_n alone in mid-traffic: defaults, then the lost registers are written back
    task automatic cfg_reset_mid_traffic(input int offset);
        logic [31:0] keep_committed [RW_COUNT];
        logic [31:0] keep_working [RW_COUNT];
        int base;

        // Count from three cells after the stripe start, so that the copy has been answered
        wait (stripes_started >= 2);
        base = cells_taken;
        while (cells_taken < base + 3) begin
            @(negedge clk);
        end
        wait_events(cells_taken + points_received + offset);
        reg_acquire();
        keep_committed = committed;
        keep_working = working;
        wait_random_phase(CFG_PERIOD_NS);
        cfg_rst_n = 1'b0;
        $display("cfg_rst_n low at %t for 4 cycles", $realtime);
        #(4.0 * CFG_PERIOD_NS);
        cfg_rst_n = 1'b1;
        wait_cfg_reset_end();
        shadow_defaults();
        reg_now = 1'b1;
        reg_expect_held(ADDR_WIDTH, rw_default(0), "request in the first cycle after cfg_rst_n");
        check_defaults();
        restore_registers(keep_committed, keep_working);
        reg_release();
        hold_sof = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Runs

    task automatic finish_stream();
        wait_points(expected_count);
        wait_not_busy();
        repeat (200) @(negedge clk);
        if (exp_index != expected_count) begin
            fail($sformatf("%0d of %0d expected points arrived", exp_index, expected_count));
        end
    endtask

    task automatic run_stream();
        run_stim(0, 1'b0);
        finish_stream();
    endtask

    // Hold dep_ready low until the ring is full and the stall reaches the pixel port
    task automatic long_stall();
        int blocked;
        int cells_before;
        wait (points_received >= stripe_points(0) / 8);
        @(negedge clk);
        sink_stall = LONG_STALL_CYCLES;
        cells_before = cells_taken;
        blocked = 0;
        $display("dep_ready low for %0d clocks from point %0d, after %0d cells", LONG_STALL_CYCLES, points_received, cells_taken);
        while (sink_stall > 0) begin
            @(posedge clk);
            if (pix_valid && !pix_ready) begin
                blocked++;
            end
        end
        $display("%0d cells taken during the stall, pix_ready low in %0d cycles with a cell offered",
                 cells_taken - cells_before, blocked);
        if (blocked == 0) begin
            fail("pix_ready stayed high through the whole output stall");
        end
        long_stall_done = 1'b1;
    endtask

    task automatic run_sink();
        fork
            long_stall();
        join_none
        run_stream();
        if (!long_stall_done) begin
            fail("the long output stall did not happen");
        end
    endtask

    task automatic run_workload();
        real clocks_per_point;
        probes_on = 1'b1;
        fork
            begin
                wait (stripes_started > 0);
                window_start_ns = $realtime;
            end
        join_none
        run_stream();
        if (last_eol_cycle <= first_eol_cycle || last_eol_points <= first_eol_points) begin
            fail("too few rows to measure the throughput");
        end else begin
            clocks_per_point = real'(last_eol_cycle - first_eol_cycle) / real'(last_eol_points - first_eol_points);
            $display("Measured %0d points over %0d clocks between the first and the last row end",
                     last_eol_points - first_eol_points, last_eol_cycle - first_eol_cycle);
            if (test_name == "workload") begin
                $display("FIGURE clocks_per_point %0.3f", clocks_per_point);
            end else begin
                $display("Clocks per point: %0.3f", clocks_per_point);
            end
        end
        $display("FIGURE window_start_ns %0.1f", window_start_ns);
        $display("FIGURE window_end_ns %0.1f", window_end_ns);
        if (test_name == "workload") begin
            $display("Cycles with pix_ready low in steady state: %0d", steady_drops);
            if (steady_drops != 0) begin
                fail($sformatf("pix_ready dropped in %0d cycles of steady-state input at full width", steady_drops));
            end
        end
    endtask

    task automatic run_idle();
        logic [31:0] rdata;
        run_stim(0, 1'b1);
        expected_count = 0;
        window_start_ns = $realtime;
        $display("Idle for %0d clocks", IDLE_CYCLES);
        repeat (IDLE_CYCLES) begin
            @(negedge clk);
            last_progress_cycle = clk_cycle;
        end
        window_end_ns = $realtime;
        $display("FIGURE window_start_ns %0.1f", window_start_ns);
        $display("FIGURE window_end_ns %0.1f", window_end_ns);

        // Read back every register
        $display("Checking the register port");
        reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
        for (int i = 0; i < RW_COUNT; i++) begin
            reg_expect(rw_addr(i), working[i], rw_mask(i), "read-back");
        end
        reg_expect(ADDR_STATUS, 32'h0, '1, "STATUS while idle");
        reg_expect(ADDR_ERROR, 32'h0, '1, "ERROR while idle");

        // Check unmapped, read-only and aliased addresses
        reg_expect(8'h30, 32'h0, '1, "unmapped address");
        reg_write(8'h30, 32'hFFFF_FFFF);
        reg_expect(8'h30, 32'h0, '1, "unmapped address after a write");
        reg_expect(8'hFC, 32'h0, '1, "unmapped address");
        reg_write(ADDR_ID, 32'h0);
        reg_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
        reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
        reg_expect(ADDR_STATUS, 32'h0, '1, "STATUS after a write");
        reg_expect(ADDR_WIDTH | 8'h3, working[0], rw_mask(0), "address with bits 1:0 set");

        // Write a pattern and restore it
        reg_write(ADDR_RANGE1, 32'hA55A_3CC3);
        reg_expect(ADDR_RANGE1, 32'hA55A_3CC3, '1, "RANGE1 pattern");
        reg_write(ADDR_RANGE1, committed[5]);

        // Send requests back to back, with reg_req held through reg_ack
        reg_acquire();
        reg_chain = 1'b1;
        reg_transfer(1'b0, ADDR_ID, '0, rdata);
        if (rdata != ID_VALUE) begin
            fail($sformatf("first chained read gave %08h", rdata));
        end
        reg_chain = 1'b1;
        reg_transfer(1'b0, ADDR_HEIGHT, '0, rdata);
        if ((rdata & rw_mask(1)) != (working[1] & rw_mask(1))) begin
            fail($sformatf("second chained read gave %08h", rdata));
        end
        reg_transfer(1'b0, ADDR_PASSES, '0, rdata);
        if ((rdata & rw_mask(2)) != (working[2] & rw_mask(2))) begin
            fail($sformatf("third chained read gave %08h", rdata));
        end
        reg_release();

        // Read STATUS in each of the first cycles after cfg_rst_n
        // The engine has been idle for thousands of clocks, so every value that
        // the synchronizer can hold is 0.
        for (int delay = 0; delay < 4; delay++) begin
            reg_acquire();
            wait_random_phase(CFG_PERIOD_NS);
            cfg_rst_n = 1'b0;
            #(4.0 * CFG_PERIOD_NS);
            cfg_rst_n = 1'b1;
            wait_cfg_reset_end();
            repeat (delay) @(negedge cfg_clk);
            reg_now = 1'b1;
            reg_expect_held(ADDR_STATUS, 32'h0, $sformatf("STATUS requested %0d cycles after cfg_rst_n while idle", delay));
            reg_release();
        end
        shadow_defaults();
        reg_expect(ADDR_ERROR, 32'h0, '1, "ERROR after cfg_rst_n while idle");
        reg_expect(ADDR_HEIGHT, rw_default(1), '1, "HEIGHT after cfg_rst_n while idle");

        repeat (50) @(negedge clk);
        if (points_received != 0) begin
            fail($sformatf("%0d points left the engine with no pixels", points_received));
        end
    endtask

    task automatic run_markers();
        logic [31:0] value;
        logic [31:0] lowest;
        run_stream();

        // Clear one ERROR bit at a time
        reg_acquire();
        reg_transfer(1'b0, ADDR_ERROR, '0, value);
        reg_release();
        if (value == 0) begin
            junk_cell();
            reg_acquire();
            reg_transfer(1'b0, ADDR_ERROR, '0, value);
            reg_release();
        end
        lowest = value & (~value + 32'h1);
        reg_write(ADDR_ERROR, lowest);
        reg_expect(ADDR_ERROR, value & ~lowest, '1, "ERROR after clearing its lowest bit");
        reg_write(ADDR_ERROR, 32'h7);
        reg_expect(ADDR_ERROR, 32'h0, '1, "ERROR after clearing every bit");
    endtask

    task automatic run_clk_resets();
        if (stim_sof_count < 3 || stripe_count < 3) begin
            fail("rst_clk needs a case with three stripes");
            return;
        end
        fork
            clk_reset_mid_traffic(draw_range(MISC, 16, stripe_cells_from(first_cell_command()) + stripe_points(0) - 8));
        join_none
        run_stream();
    endtask

    task automatic run_cfg_reset();
        if (stim_sof_count < 2 || stripe_count < 2) begin
            fail("rst_cfg needs a case with two stripes");
            return;
        end
        run_stream();
    endtask

    // Both resets at their minimum length from a random point of the first stripe's output, then the whole case again
    task automatic run_both_resets();
        int target;
        target = stripe_cells_from(first_cell_command()) + draw_range(MISC, 1, stripe_points(0) - 2);
        fork
            run_stim(0, 1'b0);
        join_none
        wait_events(target);
        stim_abort = 1'b1;

        // Stall the sink so that a point waits in the output register when the reset comes
        sink_stall = 1000;
        while (!dep_valid) begin
            @(negedge clk);
        end
        wait (!stim_running);
        pix_valid = 1'b0;
        reg_acquire();
        wait_random_phase(period_ns);
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        $display("rst_n and cfg_rst_n low at %t after %0d cells and %0d points", $realtime, cells_taken, points_received);
        fork
            begin
                #(4.0 * period_ns);
                rst_n = 1'b1;
            end
            begin
                #(4.0 * CFG_PERIOD_NS);
                cfg_rst_n = 1'b1;
            end
        join_none
        wait_clk_reset_active();
        resume_at(0);
        wait_cfg_reset_end();
        reg_release();
        sink_stall = 0;

        // Start the case over, with a request in the first cycle after the reset
        shadow_defaults();
        stim_abort = 1'b0;
        stim_stripe = -1;
        stim_position = 0;
        reg_now = 1'b1;
        run_stim(0, 1'b0);
        finish_stream();
    endtask

    // cfg_rst_n in each cycle of the configuration copy: the stripe gets the committed set or the defaults
    task automatic run_copy();
        int first;
        int last;
        int defaults_seen;
        int committed_seen;
        int quiet;
        int seen;
        int differ_committed;
        int differ_defaults;
        real offset_ns;
        load_reference();
        first = first_cell_command();
        last = first + stripe_cells_from(first);
        defaults_seen = 0;
        committed_seen = 0;
        for (int step = 0; step < 18; step++) begin
            offset_ns = -15.0 + 0.5 * CFG_PERIOD_NS * real'(step) + 0.001 * real'(draw_range(MISC, 0, 2499));

            // Commit the case's set
            run_stim(0, 1'b1);
            capture_mode = 1'b1;
            capture_eof = 1'b0;
            capture_count = 0;
            align_clk();
            fork
                begin
                    bit taken;
                    if (offset_ns < 0.0) begin
                        #(-offset_ns);
                    end
                    for (int index = first; index < last; index++) begin
                        offer_cell(stim[index][42:0], 1'b0, taken);
                    end
                    pix_valid = 1'b0;
                end
                begin
                    if (offset_ns > 0.0) begin
                        #(offset_ns);
                    end
                    if (edge_distance($realtime, cfg_phase_ns, CFG_PERIOD_NS) < 0.03) begin
                        #(0.06);
                    end
                    cfg_rst_n = 1'b0;
                    #(4.0 * CFG_PERIOD_NS);
                    cfg_rst_n = 1'b1;
                end
            join
            shadow_defaults();

            // Wait for the last point or for a quiet output
            quiet = 0;
            seen = capture_count;
            while (!capture_eof && quiet < QUIET_CYCLES) begin
                @(negedge clk);
                quiet = (capture_count == seen) ? quiet + 1 : 0;
                seen = capture_count;
            end

            // Compare with both sets
            differ_committed = -1;
            for (int i = 0; i < capture_count && i < expected_count; i++) begin
                if (differ_committed < 0 && capture[i] != expected_point[i]) begin
                    differ_committed = i;
                end
            end
            if (differ_committed < 0 && capture_count != expected_count) begin
                differ_committed = capture_count < expected_count ? capture_count : expected_count;
            end
            differ_defaults = -1;
            for (int i = 0; i < capture_count && i < default_count; i++) begin
                if (differ_defaults < 0 && capture[i] != default_point[i]) begin
                    differ_defaults = i;
                end
            end
            if (differ_committed < 0) begin
                committed_seen++;
                $display("cfg_rst_n %0.3f ns after the stripe start: committed set, %0d points", offset_ns, capture_count);
                capture_mode = 1'b0;
                wait_not_busy();
            end else if (differ_defaults < 0 && !capture_eof && capture_count > 0 && capture_count < default_count) begin
                defaults_seen++;
                $display("cfg_rst_n %0.3f ns after the stripe start: defaults, %0d points before the abort", offset_ns, capture_count);
                reg_expect(ADDR_STATUS, 32'h1, 32'h1, "BUSY while a default-height stripe waits for cells");
                clk_reset_pulse(4);
                wait_clk_reset_end();
                capture_mode = 1'b0;
            end else begin
                fail($sformatf("cfg_rst_n %0.3f ns after the stripe start: %0d points (eof seen: %0d) match neither set (committed differs at %0d: expected %s, seen %s; defaults differ at %0d)",
                               offset_ns, capture_count, capture_eof, differ_committed,
                               point_text(expected_point[differ_committed]), point_text(capture[differ_committed]),
                               differ_defaults));
                clk_reset_pulse(4);
                wait_clk_reset_end();
                capture_mode = 1'b0;
            end
        end
        $display("Copy sweep: %0d stripes got the committed set, %0d the defaults", committed_seen, defaults_seen);
        if (committed_seen == 0 || defaults_seen == 0) begin
            fail("the sweep did not see both outcomes of a reset during the copy");
        end
    endtask

    // ------------------------------------------------------------------
    // Main

    initial begin : main
        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.909;
        end

        // Pick the case of each run
        case (test_name)
            "autofocus": case_name = "autofocus";
            "sink": case_name = "tall";
            "rst_copy": case_name = file_exists("tests/cases/copy/stim.hex") ? "copy" : "autofocus";
            "narrow": case_name = "narrow";
            "mixed": case_name = "mixed";
            "markers": case_name = "markers";
            "rst_clk", "rst_cfg", "rst_both": case_name = "small";
            default: case_name = "workload";
        endcase
        void'($value$plusargs("case=%s", case_name));

        // Shape the traffic
        case (test_name)
            "sink": sink_mode = 1;
            "source": source_mode = 1;
            "rst_clk": sink_mode = 1;
            "narrow", "mixed", "markers", "rst_cfg", "rst_both": begin
                source_mode = 1;
                sink_mode = 1;
            end
            default: ;
        endcase
        probes_on = test_name == "sink" || test_name == "source" || test_name == "narrow" || test_name == "mixed";

        // Seed the streams and the phase of cfg_clk
        for (int i = 0; i < 3; i++) begin
            rng[i] = (32'h9E37_79B9 * 32'(seed + 1)) ^ (32'h85EB_CA6B * 32'(i + 1)) | 32'h1;
        end
        clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        clk_low_ns = period_ns - clk_high_ns;
        cfg_phase_ns = 0.6180339887 * real'(seed + 1) + 0.1415926535;
        cfg_phase_ns = 0.1 + 4.8 * (cfg_phase_ns - $floor(cfg_phase_ns));
        cfg_phase_ns = $floor(cfg_phase_ns * 1000.0) / 1000.0;
        $display("Test %s, case %s, seed %0d, clk period %0.3f ns, cfg_clk phase %0.3f ns",
                 test_name, case_name, seed, period_ns, cfg_phase_ns);
        load_case(case_name);
        shadow_defaults();

        fork
            drive_clk();
            drive_cfg_clk();
            drive_sink();
        join_none

        // Pull both resets low and release them at random phases
        wait_random_phase(2.0 * CFG_PERIOD_NS);
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        #(30.0);
        wait_random_phase(CFG_PERIOD_NS);
        cfg_rst_n = 1'b1;
        wait_random_phase(CFG_PERIOD_NS);
        rst_n = 1'b1;
        wait_clk_reset_end();
        wait_cfg_reset_end();

        case (test_name)
            "workload", "autofocus": run_workload();
            "idle": run_idle();
            "sink": run_sink();
            "source", "narrow", "mixed": run_stream();
            "markers": run_markers();
            "rst_clk": run_clk_resets();
            "rst_cfg": run_cfg_reset();
            "rst_both": run_both_resets();
            "rst_copy": run_copy();
            default: fail({"unknown test ", test_name});
        endcase
        $display("%0d cells taken, %0d points received, %0d clk cycles", cells_taken, points_received, clk_cycle);
        finish_bench();
    end

endmodule
