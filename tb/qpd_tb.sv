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
    localparam logic [31:0] ID_VALUE = 32'h5150_4405;
    localparam int RW_COUNT = 8;

    // STATUS.DONE trials
    localparam logic [31:0] STATUS_DONE = 32'h2;
    localparam int TRIAL_EDGES = 128;
    localparam int TRIAL_GAP_PS = 1000000;
    localparam int CLK_RESET_DELAY = 100;
    localparam int CFG_RESET_EDGE = 14;
    localparam int OP_NONE = 0;
    localparam int OP_READ = 1;
    localparam int OP_CLEAR = 2;
    localparam int KIND_STRIPE = 0;
    localparam int KIND_CLK_RESET = 1;
    localparam int KIND_CFG_RESET = 2;

    // Reset entry
    // The internal reset follows the pin by two edges, so the domain's logic
    // takes it at the third edge after the pin falls.
    localparam int RESET_ENTRY_EDGE = 3;
    localparam int RESET_PULSE_CYCLES = 4;

    // Out-of-range sizes
    localparam int SIZE_HANG_CYCLES = 16384;
    localparam int SIZE_CASE_CYCLES = 139264;
    localparam int SIZE_EXTRA_CELLS = 64;

    // Back-to-back stripes
    localparam int PAIR_READ_CYCLES = 10;

    // Stripe ends within the hold
    localparam int END_HOLD_CYCLES = 16;
    localparam int CLOSE_PHASES = 11;
    localparam int CLOSE_CLEAR_EDGE = 4;

    // Vector storage
    localparam int STIM_DEPTH = 1 << 17;
    localparam int POINT_DEPTH = 1 << 16;
    localparam int STRIPE_DEPTH = 256;
    localparam logic [24:0] POINT_END = 25'h1FF_FFFF;

    // Bench limits
    localparam int WATCHDOG_CYCLES = 20000;
    localparam int ERROR_LIMIT = 20;
    localparam int QUIET_CYCLES = 4096;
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
    string next_test;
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
    bit reset_entry = 1'b0;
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

    // DONE trials
    longint trial_period_ps = 0;
    longint trial_origin_ps = 0;
    int trial_op [TRIAL_EDGES];
    logic [31:0] trial_read [TRIAL_EDGES];
    logic [31:0] timeline [TRIAL_EDGES];
    int trial_reset_end = -1;
    real trial_pin_time = 0.0;
    real trial_edge_time [TRIAL_EDGES];
    bit trial_clk_over = 1'b0;
    int trial_count = 0;
    int busy_rise = -1;
    int busy_fall = -1;
    int reset_end = -1;
    bit done_state = 1'b0;
    logic [31:0] trial_committed [RW_COUNT];
    logic [31:0] trial_working [RW_COUNT];

    // Out-of-range sizes
    bit size_over = 1'b0;
    bit size_failed = 1'b0;
    int size_cells = 0;
    int size_longest = 0;

    // Back-to-back stripes
    int pair_rise_cycle = -1;
    int pair_sof_cycle = -1;
    logic [31:0] pair_status = '0;

    // Stripe ends within the hold
    real cfg_rise_ns = -1.0;
    real close_rise_ns = -1.0;
    int close_rise_cycle = -1;
    int close_sof_cycle = -1;
    int close_edges = 0;
    bit close_armed = 1'b0;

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

        // Check the outputs at the edge at which the domain's logic enters reset
        reset_entry = clk_armed && !clk_reset_edge && !rst_n && clk_fall_edges + 1 >= RESET_ENTRY_EDGE;
        if (reset_entry) begin
            if (pix_ready) begin
                fail($sformatf("pix_ready is high at edge %0d after rst_n fell, at which the clk domain enters reset",
                               clk_fall_edges + 1));
            end
            if (dep_valid) begin
                fail($sformatf("dep_valid is high at edge %0d after rst_n fell, at which the clk domain enters reset",
                               clk_fall_edges + 1));
            end
        end

        // Check that a stalled point holds, unless the reset withdraws it
        if (clk_armed && !clk_reset_edge && !reset_entry && held_valid && !held_ready) begin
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
        if (we && rdata !== 0) begin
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
        if ((rdata & mask) !== (value & mask)) begin
            fail($sformatf("%s: read %08h from address %02h, expected %08h (mask %08h)", what, rdata, addr, value, mask));
        end
    endtask

    // Read as the caller holds the port
    task automatic reg_expect_held(input logic [7:0] addr, input logic [31:0] value, input string what);
        logic [31:0] rdata;
        reg_transfer(1'b0, addr, '0, rdata);
        if (rdata !== value) begin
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
                    if (rdata !== command[31:0] && !stim_abort) begin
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
        if (test_name == "autofocus") begin
            run_passes_again();
        end
    endtask

    // Add the points under the default registers as one more expected stripe
    function automatic void expect_reference_stripe();
        if (expected_count + default_count >= POINT_DEPTH || stripe_count >= STRIPE_DEPTH) begin
            fail("no room for another expected stripe");
            return;
        end
        sof_point[stripe_count] = expected_count;
        stripe_count++;
        for (int i = 0; i < default_count; i++) begin
            expected_point[expected_count + i] = default_point[i];
        end
        expected_count += default_count;
        expected_point[expected_count] = POINT_END;
    endfunction

    // Offer the case's first stripe again, from its cell with sof
    task automatic offer_first_stripe();
        int first;
        int last;
        bit taken;
        first = first_cell_command();
        last = first + stripe_cells_from(first);
        for (int index = first; index < last; index++) begin
            offer_cell(stim[index][42:0], 1'b0, taken);
        end
        pix_valid = 1'b0;
    endtask

    // Turn the passes back on after a stripe that had them gated off
    // The case differs from the default set only in PASSES, so the stripe
    // must then give the points under the defaults.
    task automatic run_passes_again();
        load_reference();
        expect_reference_stripe();
        reg_write(ADDR_PASSES, 32'd8);
        reg_write(ADDR_COMMIT, 32'h1);
        $display("PASSES 8 committed after the autofocus stripe, offering the stripe again");
        offer_first_stripe();
        finish_stream();
        $display("Stripe with 8 passes after autofocus: %0d points checked", default_count);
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
        if (rdata !== ID_VALUE) begin
            fail($sformatf("first chained read gave %08h", rdata));
        end
        reg_chain = 1'b1;
        reg_transfer(1'b0, ADDR_HEIGHT, '0, rdata);
        if ((rdata & rw_mask(1)) !== (working[1] & rw_mask(1))) begin
            fail($sformatf("second chained read gave %08h", rdata));
        end
        reg_transfer(1'b0, ADDR_PASSES, '0, rdata);
        if ((rdata & rw_mask(2)) !== (working[2] & rw_mask(2))) begin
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

        // Read STATUS in the first cycle after the reset, then start the case over
        shadow_defaults();
        stim_abort = 1'b0;
        stim_stripe = -1;
        stim_position = 0;
        reg_now = 1'b1;
        reg_expect(ADDR_STATUS, 32'h0, '1, "STATUS in the first cycle after both resets");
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
    // STATUS.DONE trials

    // Each trial offers the case's first stripe at the same phase of clk and
    // cfg_clk, so BUSY falls at the same cfg_clk edge in every trial. Two
    // trials that read STATUS on alternate edges, one for each parity, give
    // STATUS at every edge, and later trials put a clear or a read on an exact
    // edge of that timeline.

    // Copy the time to a real first, because Verilator truncates $realtime in a cast
    function automatic longint time_ps();
        real now;
        now = $realtime;
        return longint'(now * 1000.0);
    endfunction

    function automatic longint common_period(input longint first, input longint second);
        longint low;
        longint high;
        longint rest;
        high = first;
        low = second;
        while (low != 0) begin
            rest = high % low;
            high = low;
            low = rest;
        end
        return first / high * second;
    endfunction

    function automatic void clear_ops();
        for (int i = 0; i < TRIAL_EDGES; i++) begin
            trial_op[i] = OP_NONE;
            trial_read[i] = 'x;
        end
    endfunction

    // Put a request on an edge of the next trial
    function automatic void put_op(input int edge_index, input int op);
        if (edge_index < 0 || edge_index >= TRIAL_EDGES) begin
            fail($sformatf("trial request at edge %0d, outside the trial's %0d edges", edge_index, TRIAL_EDGES));
            return;
        end
        if ((edge_index > 0 && trial_op[edge_index - 1] != OP_NONE) ||
            (edge_index + 1 < TRIAL_EDGES && trial_op[edge_index + 1] != OP_NONE)) begin
            fail($sformatf("trial requests at edge %0d and next to it, closer than the port takes them", edge_index));
            return;
        end
        trial_op[edge_index] = op;
    endfunction

    function automatic string op_text(input int op);
        return op == OP_CLEAR ? "clear" : "read";
    endfunction

    // Hold the port and make the source and sink steady
    task automatic prepare_trials();
        wait_not_busy();
        sink_mode = 0;
        source_mode = 0;
        sink_stall = 0;
        repeat (4) @(negedge clk);
        reg_acquire();
    endtask

    // Clear DONE outside a trial and check that STATUS reads 0
    task automatic clear_done(input string what);
        logic [31:0] rdata;
        reg_transfer(1'b1, ADDR_STATUS, STATUS_DONE, rdata);
        reg_transfer(1'b0, ADDR_STATUS, '0, rdata);
        if (rdata !== 32'h0) begin
            fail($sformatf("STATUS after a clear %s: read %08h, expected 00000000", what, rdata));
        end
        done_state = 1'b0;
    endtask

    task automatic trial_cells(input int first, input int last);
        bit taken;
        for (int index = first; index < last; index++) begin
            offer_cell(stim[index][42:0], 1'b1, taken);
            if (!taken) begin
                break;
            end
        end
        pix_valid = 1'b0;
    endtask

    // Pull rst_n at a fixed time after the stripe is offered
    task automatic trial_clk_reset(input int cycles);
        #(real'(CLK_RESET_DELAY) * period_ns);
        rst_n = 1'b0;
        trial_pin_time = $realtime;
        #(real'(cycles) * period_ns);
        rst_n = 1'b1;
        wait_clk_reset_end();
        trial_clk_over = 1'b1;
    endtask

    // Present each request so that the port takes it at its edge
    task automatic trial_requests(input int kind);
        bit pulsed;
        pulsed = 1'b0;
        @(negedge cfg_clk);
        for (int edge_index = 0; edge_index <= TRIAL_EDGES; edge_index++) begin
            // Take the answer to the request of the last edge
            if (edge_index > 0 && trial_op[edge_index - 1] != OP_NONE) begin
                if (reg_ack !== 1'b1) begin
                    fail($sformatf("trial edge %0d: no reg_ack for the %s of STATUS", edge_index - 1,
                                   op_text(trial_op[edge_index - 1])));
                end
                trial_read[edge_index - 1] = reg_rdata;
                reg_req = 1'b0;
            end

            // Note the first edge that can take a request after the trial's reset
            if (trial_reset_end < 0 && kind == KIND_CLK_RESET && trial_clk_over) begin
                trial_reset_end = edge_index;
            end
            if (trial_reset_end < 0 && kind == KIND_CFG_RESET && pulsed && cfg_rst_n && cfg_rise_edges >= 4) begin
                trial_reset_end = edge_index;
            end

            // Pull cfg_rst_n for its minimum length
            if (kind == KIND_CFG_RESET && edge_index == CFG_RESET_EDGE) begin
                pulsed = 1'b1;
                fork
                    begin
                        #(0.5);
                        cfg_rst_n = 1'b0;
                        #(4.0 * CFG_PERIOD_NS);
                        cfg_rst_n = 1'b1;
                    end
                join_none
            end

            if (edge_index == TRIAL_EDGES) begin
                break;
            end
            if (trial_op[edge_index] != OP_NONE) begin
                reg_req = 1'b1;
                reg_we = trial_op[edge_index] == OP_CLEAR;
                reg_addr = ADDR_STATUS;
                reg_wdata = reg_we ? STATUS_DONE : 32'h0;
            end
            @(posedge cfg_clk);
            trial_edge_time[edge_index] = $realtime;
            @(negedge cfg_clk);
        end
        reg_req = 1'b0;
    endtask

    // Compare the points of the trial's stripe, of which an aborted one gives a part
    function automatic void check_trial_points(input int kind);
        int base;
        int count;
        base = sof_point[0];
        count = stripe_points(0);
        if (capture_count > count || (kind != KIND_CLK_RESET && capture_count != count)) begin
            fail($sformatf("trial %0d gave %0d points, expected %0d", trial_count, capture_count, count));
        end
        for (int i = 0; i < capture_count && i < count; i++) begin
            if (capture[i] !== expected_point[base + i]) begin
                fail($sformatf("trial %0d, point %0d: expected %s, seen %s", trial_count, i,
                               point_text(expected_point[base + i]), point_text(capture[i])));
                break;
            end
        end
    endfunction

    // Wait for the trial phase of both clocks, after a quiet gap
    task automatic wait_trial_phase();
        longint wait_ps;
        if (trial_period_ps == 0) begin
            trial_period_ps = common_period(longint'(period_ns * 1000.0), longint'(CFG_PERIOD_NS * 1000.0));
            @(negedge clk);
            trial_origin_ps = time_ps() + 100;
        end
        wait_ps = trial_period_ps - (time_ps() - trial_origin_ps) % trial_period_ps;
        if (wait_ps < TRIAL_GAP_PS) begin
            wait_ps += trial_period_ps;
        end
        #(real'(wait_ps) / 1000.0);
    endtask

    // Run one trial from the trial phase of both clocks
    task automatic run_trial(input int kind, input int reset_cycles, input string what);
        int first;
        int last;
        first = first_cell_command();
        last = first + stripe_cells_from(first);
        trial_count++;

        wait_trial_phase();
        $display("Trial %0d at %t: %s", trial_count, $realtime, what);

        trial_reset_end = -1;
        trial_clk_over = 1'b0;
        capture_mode = 1'b1;
        capture_eof = 1'b0;
        capture_count = 0;
        fork
            trial_cells(first, last);
            trial_requests(kind);
            if (kind == KIND_CLK_RESET) begin
                trial_clk_reset(reset_cycles);
            end
        join
        capture_mode = 1'b0;
        check_trial_points(kind);

        // Restore the registers that cfg_rst_n returned to their defaults
        if (kind == KIND_CFG_RESET) begin
            shadow_defaults();
            restore_registers(trial_committed, trial_working);
        end
        if (kind != KIND_STRIPE && reset_end >= 0 && trial_reset_end != reset_end) begin
            fail($sformatf("trial %0d: the reset ended before edge %0d, in the timeline before edge %0d",
                           trial_count, trial_reset_end, reset_end));
        end
    endtask

    // Check every read of a trial against the timeline's BUSY and the DONE rules
    // DONE is set in the edge at which BUSY first reads 0, which wins over a
    // clear in that edge, and cfg_rst_n clears it.
    function automatic void check_trial_reads(input int kind, input bit done_before, input string what);
        bit done;
        logic [31:0] want;
        int wrong;
        done = done_before;
        wrong = 0;
        for (int t = 0; t < TRIAL_EDGES; t++) begin
            if (kind == KIND_CFG_RESET && t == CFG_RESET_EDGE) begin
                done = 1'b0;
            end
            if (trial_op[t] == OP_READ) begin
                want = {30'h0, done, timeline[t][0]};
                if (trial_read[t] !== want) begin
                    wrong++;
                end
                if (trial_read[t] !== want && wrong <= 2) begin
                    fail($sformatf("%s, edge %0d: STATUS read %08h, expected %08h (BUSY reads 1 from edge %0d to %0d, DONE set at edge %0d)",
                                   what, t, trial_read[t], want, busy_rise, busy_fall - 1, busy_fall));
                end
            end
            if (t == busy_fall) begin
                done = 1'b1;
            end else if (trial_op[t] == OP_CLEAR) begin
                done = 1'b0;
            end
        end
        if (wrong > 2) begin
            fail($sformatf("%s: %0d more reads of STATUS differ", what, wrong - 2));
        end
        done_state = done;
    endfunction

    task automatic run_checked_trial(input int kind, input int reset_cycles, input string what);
        bit done_before;
        done_before = done_state;
        run_trial(kind, reset_cycles, what);
        check_trial_reads(kind, done_before, what);
    endtask

    // Find one run of BUSY reads at 1 from an edge on, and where it ends
    function automatic bit busy_run(input int from, input bit starts_high, input string what);
        int rise;
        int fall;
        rise = starts_high ? from : -1;
        fall = -1;
        if (starts_high && timeline[from][0] !== 1'b1) begin
            fail($sformatf("%s: BUSY reads 0 at edge %0d, where the stripe still runs", what, from));
            return 1'b0;
        end
        for (int t = from; t < TRIAL_EDGES; t++) begin
            if ($isunknown(timeline[t])) begin
                fail($sformatf("%s: STATUS read %08h at edge %0d", what, timeline[t], t));
                return 1'b0;
            end
            if (timeline[t][0] && rise < 0) begin
                rise = t;
            end else if (!timeline[t][0] && rise >= 0 && fall < 0) begin
                fall = t;
            end else if (timeline[t][0] && fall >= 0) begin
                fail($sformatf("%s: BUSY reads 1 again at edge %0d after it fell at edge %0d", what, t, fall));
                return 1'b0;
            end
        end
        if (rise < 0 || fall < 0) begin
            fail($sformatf("%s: BUSY %s within the trial's %0d edges", what, rise < 0 ? "never reads 1" : "never falls",
                           TRIAL_EDGES));
            return 1'b0;
        end
        busy_rise = rise;
        busy_fall = fall;
        return 1'b1;
    endfunction

    // Read STATUS at every edge over two trials and find the edges of BUSY
    task automatic run_timeline(input int kind, input int reset_cycles, input string what);
        int pair_op [2][TRIAL_EDGES];
        logic [31:0] pair_read [2][TRIAL_EDGES];
        bit pair_done [2];
        int pair_end [2];
        bit found;
        string scenario;
        busy_rise = -1;
        busy_fall = -1;
        reset_end = -1;
        for (int parity = 0; parity < 2; parity++) begin
            if (kind != KIND_CFG_RESET) begin
                clear_done("before a timeline trial");
            end
            clear_ops();
            for (int t = parity; t < TRIAL_EDGES; t += 2) begin
                if (kind != KIND_CFG_RESET || t < CFG_RESET_EDGE - 1 || t > CFG_RESET_EDGE + 7) begin
                    put_op(t, OP_READ);
                end
            end
            pair_done[parity] = done_state;
            run_trial(kind, reset_cycles, $sformatf("%s, STATUS read at every other edge from edge %0d", what, parity));
            pair_op[parity] = trial_op;
            pair_read[parity] = trial_read;
            pair_end[parity] = trial_reset_end;
            done_state = 1'b1;
            for (int t = parity; t < TRIAL_EDGES; t += 2) begin
                timeline[t] = trial_read[t];
            end
        end
        if (pair_end[0] != pair_end[1]) begin
            fail($sformatf("%s: the reset ended before edge %0d in one trial and before edge %0d in the other",
                           what, pair_end[0], pair_end[1]));
        end
        reset_end = pair_end[0];

        // Find BUSY in the combined reads
        if (kind == KIND_CFG_RESET) begin
            if (reset_end != CFG_RESET_EDGE + 8) begin
                fail($sformatf("%s: the first request after cfg_rst_n is taken at edge %0d, expected %0d (four edges after the pin rises)",
                               what, reset_end, CFG_RESET_EDGE + 8));
                return;
            end
            if (timeline[CFG_RESET_EDGE - 2][0] !== 1'b1) begin
                fail($sformatf("%s: BUSY reads 0 at edge %0d, so cfg_rst_n does not meet a running stripe",
                               what, CFG_RESET_EDGE - 2));
            end
            for (int t = reset_end; t < reset_end + 2; t++) begin
                if (timeline[t] !== 32'h0) begin
                    fail($sformatf("%s: STATUS read %08h at edge %0d, the %s edge after cfg_rst_n, expected 00000000",
                                   what, timeline[t], t, t == reset_end ? "first" : "second"));
                end
            end
            found = busy_run(reset_end + 2, 1'b1, what);
            if (found) begin
                $display("%s: BUSY reads 0 at edges %0d and %0d after cfg_rst_n, 1 from %0d to %0d, DONE set at edge %0d",
                         what, reset_end, reset_end + 1, reset_end + 2, busy_fall - 1, busy_fall);
            end
        end else begin
            found = busy_run(0, 1'b0, what);
            if (found) begin
                $display("%s: BUSY reads 1 from edge %0d to %0d, DONE set at edge %0d", what, busy_rise, busy_fall - 1, busy_fall);
            end
        end
        if (!found) begin
            return;
        end

        // Check DONE in both trials
        for (int parity = 0; parity < 2; parity++) begin
            trial_op = pair_op[parity];
            trial_read = pair_read[parity];
            check_trial_reads(kind, pair_done[parity], $sformatf("%s, reads from edge %0d", what, parity));
        end
    endtask

    // A full stripe between two reads, then writes of each STATUS bit
    task automatic check_done_registers();
        $display("DONE after a full stripe of the case between two reads of STATUS");
        load_case(case_name);
        resume_at(0);
        run_stim(0, 1'b1);
        reg_expect(ADDR_STATUS, 32'h0, '1, "STATUS before the stripe");
        offer_first_stripe();
        wait_points(expected_count);
        repeat (64) @(negedge cfg_clk);
        reg_expect(ADDR_STATUS, STATUS_DONE, '1, "STATUS after a full stripe between two reads");

        $display("Writes to STATUS with bit 1 at 0");
        reg_write(ADDR_STATUS, 32'h0);
        reg_expect(ADDR_STATUS, STATUS_DONE, '1, "STATUS after a write of 0");
        reg_write(ADDR_STATUS, ~STATUS_DONE);
        reg_expect(ADDR_STATUS, STATUS_DONE, '1, "STATUS after a write of every bit but bit 1");
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            if (bit_index != 1) begin
                reg_write(ADDR_STATUS, 32'h1 << bit_index);
                reg_expect(ADDR_STATUS, STATUS_DONE, '1, $sformatf("STATUS after a write of bit %0d alone", bit_index));
            end
        end

        $display("Clears of DONE while idle");
        reg_write(ADDR_STATUS, STATUS_DONE);
        reg_expect(ADDR_STATUS, 32'h0, '1, "STATUS after a clear while DONE is 1");
        reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
        reg_expect(ADDR_STATUS, 32'h0, '1, "STATUS after a clear while DONE is 0");
        reg_expect(ADDR_ID, ID_VALUE, '1, "ID after the writes to STATUS");
    endtask

    // Minimum-size stripes and clears on the edges around BUSY
    task automatic check_done_stripes();
        int rise;
        int fall;
        int middle;
        string what;
        $display("DONE trials with stripes of %0d x %0d cells", committed[0], committed[1]);
        prepare_trials();
        what = "stripe";
        run_timeline(KIND_STRIPE, 0, what);
        if (busy_fall < 0) begin
            reg_release();
            return;
        end
        rise = busy_rise;
        fall = busy_fall;
        middle = (rise + fall) / 2;

        // Stripe while DONE is 1
        clear_ops();
        put_op(rise + 1, OP_READ);
        put_op(fall - 1, OP_READ);
        put_op(fall + 1, OP_READ);
        run_checked_trial(KIND_STRIPE, 0, "stripe that ends while DONE is 1");

        // Clear while a stripe runs
        clear_ops();
        put_op(rise + 1, OP_READ);
        put_op(middle, OP_CLEAR);
        put_op(middle + 2, OP_READ);
        put_op(fall, OP_READ);
        put_op(fall + 2, OP_READ);
        run_checked_trial(KIND_STRIPE, 0, "clear while a stripe runs and DONE is 1");

        // Clear in the edge before BUSY rises
        clear_ops();
        if (rise >= 3) begin
            put_op(rise - 3, OP_READ);
        end
        put_op(rise - 1, OP_CLEAR);
        put_op(rise + 1, OP_READ);
        put_op(fall + 1, OP_READ);
        run_checked_trial(KIND_STRIPE, 0, "clear taken one edge before BUSY reads 1");

        // Clears before the stripe, in the edge that sets DONE, and after it
        clear_done("after a stripe");
        clear_ops();
        put_op(0, OP_CLEAR);
        put_op(2, OP_READ);
        put_op(fall, OP_CLEAR);
        put_op(fall + 2, OP_READ);
        put_op(fall + 4, OP_CLEAR);
        put_op(fall + 6, OP_READ);
        put_op(fall + 8, OP_CLEAR);
        put_op(fall + 10, OP_READ);
        run_checked_trial(KIND_STRIPE, 0, "clear while DONE is 0, in the edge that sets it, while it is 1 and while it is 0 again");

        // Stripe between two reads
        clear_done("after the clears");
        clear_ops();
        put_op(0, OP_READ);
        put_op(TRIAL_EDGES - 2, OP_READ);
        run_checked_trial(KIND_STRIPE, 0, "stripe between two reads of STATUS");
        reg_release();
    endtask

    // rst_n alone in mid-stripe, and a clear in the first cfg_clk cycle after it
    task automatic check_done_clk_reset();
        int lengths [2] = '{4, 40};
        string what;
        logic [31:0] rdata;
        $display("DONE trials with rst_n in the middle of a stripe");
        prepare_trials();
        foreach (lengths[i]) begin
            what = $sformatf("rst_n for %0d cycles in mid-stripe", lengths[i]);
            run_timeline(KIND_CLK_RESET, lengths[i], what);
            if (busy_fall < 0) begin
                continue;
            end
            $display("%s: the first request after rst_n is taken at edge %0d and reads %08h",
                     what, reset_end, timeline[reset_end]);

            // BUSY reads 0 within four cfg_clk cycles of the reset taking hold
            if (trial_edge_time[busy_fall - 1] >= trial_pin_time + 3.0 * period_ns + 4.0 * CFG_PERIOD_NS) begin
                fail($sformatf("%s: BUSY still reads 1 at edge %0d, %0.3f ns after rst_n fell", what, busy_fall - 1,
                               trial_edge_time[busy_fall - 1] - trial_pin_time));
            end

            // rst_n while idle keeps DONE
            if (i == 0) begin
                clk_reset_pulse(4);
                wait_clk_reset_end();
                repeat (8) @(negedge cfg_clk);
                reg_transfer(1'b0, ADDR_STATUS, '0, rdata);
                if (rdata !== STATUS_DONE) begin
                    fail($sformatf("STATUS after rst_n while idle: read %08h, expected %08h", rdata, STATUS_DONE));
                end
            end

            // Clear in the first cfg_clk cycle after the reset
            clear_done("after the timeline");
            clear_ops();
            put_op(reset_end, OP_CLEAR);
            for (int t = reset_end + 2; t < TRIAL_EDGES; t += 2) begin
                put_op(t, OP_READ);
            end
            run_checked_trial(KIND_CLK_RESET, lengths[i], $sformatf("%s, clear in the first cycle after it", what));
            $display("%s: clear at edge %0d, DONE set at edge %0d, DONE reads %0d after the clear", what, reset_end,
                     busy_fall, done_state);

            // Clear in the edge at which the aborted stripe sets DONE
            if (i == 0) begin
                clear_done("after the clear");
                clear_ops();
                put_op(busy_fall, OP_CLEAR);
                put_op(busy_fall + 2, OP_READ);
                put_op(busy_fall + 4, OP_READ);
                run_checked_trial(KIND_CLK_RESET, lengths[i], $sformatf("%s, clear in the edge that sets DONE", what));
            end
        end
        reg_release();
    endtask

    // cfg_rst_n alone in mid-stripe, and a clear in the first cycle after it
    task automatic check_done_cfg_reset();
        string what;
        $display("DONE trials with cfg_rst_n in the middle of a stripe");
        prepare_trials();
        trial_committed = committed;
        trial_working = working;
        clear_done("before the trials");
        what = "cfg_rst_n in mid-stripe";
        run_timeline(KIND_CFG_RESET, 0, what);
        if (busy_fall < 0) begin
            reg_release();
            return;
        end
        clear_ops();
        put_op(CFG_RESET_EDGE - 2, OP_READ);
        put_op(reset_end, OP_CLEAR);
        for (int t = reset_end + 2; t < TRIAL_EDGES; t += 2) begin
            put_op(t, OP_READ);
        end
        run_checked_trial(KIND_CFG_RESET, 0, $sformatf("%s, clear in the first cycle after it", what));
        reg_release();
    endtask

    // ------------------------------------------------------------------
    // Tests that follow another run

    // Make the source and sink steady and commit the small case's set
    task automatic prepare_small_case();
        pix_valid = 1'b0;
        sink_mode = 0;
        source_mode = 0;
        sink_stall = 0;
        probes_on = 1'b0;
        capture_mode = 1'b0;
        if (case_name != "small") begin
            case_name = "small";
            load_case(case_name);
        end
        wait_not_busy();
        run_stim(0, 1'b1);
        resume_at(0);
    endtask

    function automatic logic [42:0] random_cell(input bit sof, input bit eol, input bit eof);
        logic [63:0] bits;
        bits = {draw(SOURCE), draw(SOURCE)};
        return {eof, eol, sof, bits[39:0]};
    endfunction

    // Offer the case's first stripe again and check its points
    task automatic check_first_stripe(input string what);
        int count;
        count = stripe_points(0);
        resume_at(0);
        offer_first_stripe();
        wait_points(sof_point[0] + count);
        wait_not_busy();
        repeat (64) @(negedge clk);
        if (exp_index != sof_point[0] + count) begin
            fail($sformatf("%s: %0d of %0d points arrived", what, exp_index - sof_point[0], count));
        end else begin
            $display("%s: %0d points checked", what, count);
        end
    endtask

    // ------------------------------------------------------------------
    // Out-of-range sizes

    // Offer cells with markers counted from the committed sizes, then more, until the case ends
    task automatic size_source(input int width, input int height);
        int marked;
        bit taken;
        marked = width * height;
        for (int index = 1; !size_over; index++) begin
            offer_cell(random_cell(index == 1, index <= marked && index % width == 0, index == marked), 1'b0, taken);
            if (!taken) begin
                break;
            end
            size_cells = index;
        end
        pix_valid = 1'b0;
    endtask

    // Fail when the pixel port holds an offered cell for longer than any drain
    task automatic size_watch_port(input string what);
        int held;
        held = 0;
        while (!size_over) begin
            @(posedge clk);
            held = (pix_valid && !pix_ready) ? held + 1 : 0;
            size_longest = held > size_longest ? held : size_longest;
            if (held > SIZE_HANG_CYCLES && !size_over) begin
                fail($sformatf("%s: pix_ready low with a cell offered for %0d clocks after %0d cells", what, held, size_cells));
                size_failed = 1'b1;
                size_over = 1'b1;
                stim_abort = 1'b1;
            end
        end
    endtask

    // Poll STATUS until the offered cells are taken and a read returns BUSY 0 with DONE 1
    task automatic size_watch_status(input string what, input int cells, input int start);
        logic [31:0] rdata;
        int cells_before;
        while (!size_over) begin
            repeat (4) @(negedge cfg_clk);
            cells_before = size_cells;
            reg_access(1'b0, ADDR_STATUS, '0, rdata);
            if (size_over) begin
                break;
            end
            if (cells_before >= cells && rdata === STATUS_DONE) begin
                size_over = 1'b1;
            end else if (clk_cycle - start > SIZE_CASE_CYCLES) begin
                fail($sformatf("%s: STATUS reads %08h %0d clocks after the stripe was offered, %0d cells taken",
                               what, rdata, clk_cycle - start, size_cells));
                size_failed = 1'b1;
                size_over = 1'b1;
                stim_abort = 1'b1;
            end
        end
    endtask

    task automatic size_case(input int width, input int height);
        string what;
        int start;
        int cells;
        int points_before;
        what = $sformatf("sizes %0d x %0d", width, height);

        // Clear DONE and commit the sizes
        reg_write(ADDR_STATUS, STATUS_DONE);
        reg_write(ADDR_WIDTH, 32'(width));
        reg_write(ADDR_HEIGHT, 32'(height));
        reg_write(ADDR_COMMIT, 32'h1);

        // Offer the stripe and more cells while STATUS is polled
        cells = (width * height > 0 ? width * height : 1) + SIZE_EXTRA_CELLS;
        $display("%s: offering a stripe of %0d cells with markers and more cells after it", what, width * height);
        size_over = 1'b0;
        size_failed = 1'b0;
        size_cells = 0;
        size_longest = 0;
        points_before = capture_count;
        start = clk_cycle;
        fork
            size_source(width, height);
            size_watch_port(what);
            size_watch_status(what, cells, start);
        join
        stim_abort = 1'b0;
        pix_valid = 1'b0;

        // Free a held port with rst_n, the only way out of a hang
        if (size_failed) begin
            clk_reset_pulse(RESET_PULSE_CYCLES);
            wait_clk_reset_end();
            wait_not_busy();
        end
        repeat (64) @(negedge clk);
        $display("%s: %0d cells taken and %0d points left in %0d clocks, pix_ready held a cell for at most %0d clocks",
                 what, size_cells, capture_count - points_before, clk_cycle - start, size_longest);
    endtask

    task automatic run_sizes();
        int widths [12] = '{2, 14, 18, 22, 30, 250, 254, 257, 258, 260, 300, 511};
        int legal_width;
        prepare_small_case();
        legal_width = int'(committed[0]);
        capture_mode = 1'b1;
        capture_count = 0;
        foreach (widths[i]) begin
            size_case(widths[i], int'(committed[1]));
        end
        size_case(legal_width, 0);
        size_case(legal_width, 1);
        capture_mode = 1'b0;

        // Check a legal stripe after the out-of-range ones
        reg_write(ADDR_ERROR, 32'h7);
        run_stim(0, 1'b1);
        check_first_stripe("legal stripe after the out-of-range sizes");
    endtask

    // ------------------------------------------------------------------
    // DONE with back-to-back stripes

    // Offer two copies of the first stripe, the second sof taken a number of clocks after pix_ready rises
    task automatic pair_cells(input int first, input int last, input int delay);
        bit taken;
        for (int index = first; index < last; index++) begin
            offer_cell(stim[index][42:0], 1'b0, taken);
        end

        // Hold the second stripe back until pix_ready has fallen and risen again
        if (delay > 1) begin
            pix_valid = 1'b0;
            while (pair_rise_cycle < 0 || clk_cycle < pair_rise_cycle + delay - 1) begin
                @(negedge clk);
            end
        end
        for (int index = first; index < last; index++) begin
            offer_cell(stim[index][42:0], 1'b0, taken);
            if (index == first) begin
                pair_sof_cycle = clk_cycle;
            end
        end
        pix_valid = 1'b0;
    endtask

    // Note the edge after which pix_ready is 1 again once the first stripe's cells are in
    task automatic pair_watch_ready(input int cells);
        while (cells_taken < cells) begin
            @(negedge clk);
        end
        while (pix_ready) begin
            @(negedge clk);
        end
        while (!pix_ready) begin
            @(negedge clk);
        end
        pair_rise_cycle = clk_cycle;
    endtask

    // Clear DONE once BUSY reads 1, then read STATUS after the first stripe's last point
    task automatic pair_registers(input string what, input int count);
        logic [31:0] rdata;
        int polls;
        polls = 0;
        do begin
            reg_access(1'b0, ADDR_STATUS, '0, rdata);
            polls++;
        end while (!rdata[0] && polls < 200);
        if (!rdata[0]) begin
            fail($sformatf("%s: BUSY never read 1", what));
        end
        reg_write(ADDR_STATUS, STATUS_DONE);
        if (capture_count >= count) begin
            fail($sformatf("%s: DONE was cleared after the first stripe's last point", what));
        end
        while (capture_count < count) begin
            @(negedge clk);
        end
        repeat (PAIR_READ_CYCLES) @(posedge cfg_clk);
        reg_access(1'b0, ADDR_STATUS, '0, pair_status);
    endtask

    // Check both stripes of a pair, exactly where the case's set is committed
    function automatic void check_pair_points(input string what, input int count, input bit exact);
        logic [24:0] want;
        if (capture_count != 2 * count) begin
            fail($sformatf("%s: %0d points, expected %0d", what, capture_count, 2 * count));
            return;
        end
        for (int i = 0; i < 2 * count; i++) begin
            want = expected_point[sof_point[0] + i % count];
            if (exact ? capture[i] !== want : capture[i][24:22] !== want[24:22]) begin
                fail($sformatf("%s, point %0d: expected %s, seen %s", what, i,
                               exact ? point_text(want) : $sformatf("markers %03b", want[24:22]), point_text(capture[i])));
                return;
            end
        end
    endfunction

    task automatic stripe_pair(input int passes, input int delay, output bit done);
        int first;
        int last;
        int count;
        int case_passes;
        string what;
        first = first_cell_command();
        last = first + stripe_cells_from(first);
        count = stripe_points(0);
        case_passes = int'(committed[2]);
        what = $sformatf("pair with %0d passes, second sof %s", passes, delay > 1 ? $sformatf("held back %0d clocks", delay) : "queued");

        // Commit the passes and vary the phase of cfg_clk
        if (committed[2] != 32'(passes)) begin
            reg_write(ADDR_PASSES, 32'(passes));
            reg_write(ADDR_COMMIT, 32'h1);
        end
        repeat (draw_range(MISC, 1, 16)) @(negedge clk);

        // Run the pair
        capture_mode = 1'b1;
        capture_eof = 1'b0;
        capture_count = 0;
        pair_rise_cycle = -1;
        pair_sof_cycle = -1;
        pair_status = 'x;
        fork
            pair_cells(first, last, delay);
            pair_watch_ready(cells_taken + last - first);
            pair_registers(what, count);
        join
        while (capture_count < 2 * count) begin
            @(negedge clk);
        end
        wait_not_busy();
        repeat (64) @(negedge clk);
        capture_mode = 1'b0;

        // Check DONE and the points
        done = pair_status[1] === 1'b1;
        $display("%s: pix_ready rose at edge R, the second sof moved at R + %0d, STATUS read %08h %0d cfg_clk cycles after the first stripe's last point",
                 what, pair_sof_cycle - pair_rise_cycle, pair_status, PAIR_READ_CYCLES);
        if (!done) begin
            fail($sformatf("%s: STATUS read %08h after the first stripe ended, expected DONE 1", what, pair_status));
        end
        check_pair_points(what, count, passes == case_passes);
        if (committed[2] != 32'(case_passes)) begin
            reg_write(ADDR_PASSES, 32'(case_passes));
            reg_write(ADDR_COMMIT, 32'h1);
        end
    endtask

    task automatic run_back_to_back();
        int delays [6] = '{2, 3, 4, 5, 8, 16};
        int pairs;
        int set;
        bit done;
        prepare_small_case();
        $display("DONE with back-to-back stripes of %0d x %0d cells", committed[0], committed[1]);
        pairs = 0;
        set = 0;
        for (int passes = 0; passes < 4; passes++) begin
            for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
                stripe_pair(passes, 1, done);
                pairs++;
                set += done;
            end
        end
        foreach (delays[i]) begin
            stripe_pair(int'(committed[2]), delays[i], done);
            pairs++;
            set += done;
        end
        $display("DONE read 1 after %0d of %0d pairs", set, pairs);
    endtask

    // ------------------------------------------------------------------
    // Reset entry

    // Pull rst_n a quarter period after a rising edge E0 and return in the cycle that ends at the entry edge
    task automatic clk_reset_quarter();
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b0;
        fork
            begin
                #(real'(RESET_PULSE_CYCLES) * period_ns);
                rst_n = 1'b1;
            end
        join_none
        repeat (RESET_ENTRY_EDGE - 1) @(posedge clk);
        @(negedge clk);
    endtask

    // A cell without sof offered from the cycle that ends at the entry edge
    task automatic reset_entry_pixel();
        int count_before;
        int edge_index;
        logic [42:0] quad;
        reg_write(ADDR_ERROR, 32'h7);
        reg_expect(ADDR_ERROR, 32'h0, '1, "ERROR before the reset");
        align_clk();
        while (!pix_ready) begin
            @(negedge clk);
        end
        $display("Pixel port: rst_n falls a quarter period after E0, a cell without sof is offered from the cycle that ends at E%0d",
                 RESET_ENTRY_EDGE);
        clk_reset_quarter();
        count_before = cells_taken;
        quad = random_cell(1'b0, 1'b0, 1'b0);
        pix_data = quad[39:0];
        {pix_eof, pix_eol, pix_sof} = 3'b000;
        pix_valid = 1'b1;

        // Find the edge that takes the cell
        edge_index = RESET_ENTRY_EDGE;
        forever begin
            @(negedge clk);
            if (cells_taken != count_before || edge_index >= 64) begin
                break;
            end
            edge_index++;
        end
        pix_valid = 1'b0;

        // Expect the cell after the first cycle after the reset, which ends at the fifth edge after the pin rises
        if (cells_taken == count_before) begin
            fail("the cell held through rst_n was not taken within 64 edges");
        end else if (edge_index <= RESET_PULSE_CYCLES + 5) begin
            fail($sformatf("the cell offered from the cycle that ends at E%0d moved at E%0d, before the first cycle after the reset had passed",
                           RESET_ENTRY_EDGE, edge_index));
        end else begin
            $display("Pixel port: the cell was held through the reset and taken at E%0d", edge_index);
        end
        wait_clk_reset_end();

        // Expect SOF_ERR for the discarded cell
        repeat (8) @(negedge cfg_clk);
        reg_expect(ADDR_ERROR, 32'h1, '1, "ERROR after the cell held through rst_n");
        reg_write(ADDR_ERROR, 32'h7);
    endtask

    // A point waits in the output register and dep_ready rises in the cycle that ends at the entry edge
    task automatic reset_entry_depth();
        int first;
        int last;
        int count_before;
        first = first_cell_command();
        last = first + stripe_cells_from(first);
        capture_mode = 1'b1;
        capture_count = 0;
        sink_mode = 1;
        sink_stall = 1 << 30;
        fork
            trial_cells(first, last);
        join_none
        while (!dep_valid) begin
            @(negedge clk);
        end
        repeat (16) @(negedge clk);
        $display("Depth port: a point waits with dep_ready low, rst_n falls a quarter period after E0, dep_ready rises in the cycle that ends at E%0d",
                 RESET_ENTRY_EDGE);
        clk_reset_quarter();
        count_before = points_received;
        sink_mode = 0;
        sink_stall = 0;
        dep_ready = 1'b1;
        @(negedge clk);
        if (points_received != count_before) begin
            fail($sformatf("a point moved at E%0d, the edge at which the clk domain enters reset", RESET_ENTRY_EDGE));
        end
        wait_clk_reset_end();
        capture_mode = 1'b0;
        $display("Depth port: %0d points moved from the stall to the end of the reset", capture_count);
        check_first_stripe("stripe offered in the first cycle after the reset");
    endtask

    // A read presented from the cycle that ends at the entry edge of cfg_rst_n is taken after the reset
    task automatic reset_entry_register();
        logic [31:0] rdata;
        int edge_index;
        int take_edge;
        reg_acquire();
        reg_transfer(1'b1, ADDR_WIDTH, 32'd20, rdata);
        @(posedge cfg_clk);
        #(CFG_PERIOD_NS / 4.0);
        cfg_rst_n = 1'b0;
        fork
            begin
                #(real'(RESET_PULSE_CYCLES) * CFG_PERIOD_NS);
                cfg_rst_n = 1'b1;
            end
        join_none
        repeat (RESET_ENTRY_EDGE - 1) @(posedge cfg_clk);
        @(negedge cfg_clk);
        $display("Register port: cfg_rst_n falls a quarter period after E0, a read of WIDTH is presented from the cycle that ends at E%0d",
                 RESET_ENTRY_EDGE);
        reg_req = 1'b1;
        reg_we = 1'b0;
        reg_addr = ADDR_WIDTH;
        reg_wdata = '0;

        // Find the edge that takes the request
        edge_index = RESET_ENTRY_EDGE;
        take_edge = -1;
        forever begin
            @(negedge cfg_clk);
            if (reg_ack) begin
                take_edge = edge_index;
                rdata = reg_rdata;
                break;
            end
            if (edge_index >= 64) begin
                break;
            end
            edge_index++;
        end
        reg_req = 1'b0;
        shadow_defaults();

        // Expect the take at the fifth edge after the pin rises
        if (take_edge != RESET_PULSE_CYCLES + 5) begin
            fail($sformatf("the read held through cfg_rst_n was taken at E%0d, expected E%0d", take_edge, RESET_PULSE_CYCLES + 5));
        end else if (rdata !== rw_default(0)) begin
            fail($sformatf("the read held through cfg_rst_n returned %08h, expected %08h", rdata, rw_default(0)));
        end else begin
            $display("Register port: the read was held through the reset, taken at E%0d and returned the default", take_edge);
        end
        reg_release();
        run_stim(0, 1'b1);
    endtask

    task automatic run_reset_entry();
        prepare_small_case();
        reset_entry_pixel();
        reset_entry_depth();
        reset_entry_register();
        check_first_stripe("stripe after the cfg_rst_n entry case");
    endtask

    // ------------------------------------------------------------------
    // Stripe ends within the hold

    // Count the cfg_clk edges after the rise of pix_ready
    always @(posedge cfg_clk) begin
        cfg_rise_ns = $realtime;
        if (close_armed) begin
            close_edges++;
        end
    end

    // Offer a stripe and queue the next sof, then pull rst_n in the clock that takes it
    task automatic close_cells(input int first, input int last);
        bit taken;
        for (int index = first; index < last; index++) begin
            offer_cell(stim[index][42:0], 1'b0, taken);
        end
        offer_cell(stim[first][42:0], 1'b0, taken);
        close_sof_cycle = clk_cycle;
        rst_n = 1'b0;
        #(real'(RESET_PULSE_CYCLES) * period_ns);
        rst_n = 1'b1;
        wait_clk_reset_end();
    endtask

    // Note the clk edge R at which pix_ready rises after the stripe's last cell
    task automatic close_watch_ready(input int cells);
        while (cells_taken < cells) begin
            @(negedge clk);
        end
        while (pix_ready) begin
            @(negedge clk);
        end
        while (!pix_ready) begin
            @(negedge clk);
        end
        close_rise_cycle = clk_cycle;
        close_rise_ns = $realtime - clk_high_ns;
        close_edges = (cfg_rise_ns > close_rise_ns) ? 1 : 0;
        close_armed = 1'b1;
    endtask

    // Take a read or a clear of STATUS at a cfg_clk edge counted from R
    task automatic close_request(input int edge_index, input bit clear, output logic [31:0] rdata);
        do begin
            @(negedge cfg_clk);
        end while (close_edges < edge_index - 1);
        if (close_edges != edge_index - 1) begin
            fail($sformatf("close ends: the request for edge %0d after R comes after edge %0d", edge_index, close_edges));
        end
        reg_req = 1'b1;
        reg_we = clear;
        reg_addr = ADDR_STATUS;
        reg_wdata = clear ? STATUS_DONE : 32'h0;
        @(negedge cfg_clk);
        if (reg_ack !== 1'b1) begin
            fail($sformatf("close ends: no reg_ack for the %s of STATUS at edge %0d after R", clear ? "clear" : "read",
                           edge_index));
        end
        rdata = reg_rdata;
        reg_req = 1'b0;
    endtask

    // Read STATUS after the first end, or clear DONE between the two ends, then read it after the second can have crossed
    task automatic close_registers(input bit clear, input string what);
        real first_edge_ns;
        real cross_ns;
        int cross_edges;
        int last_edge;
        logic [31:0] rdata;
        wait (close_armed);

        // The second end crosses at most END_HOLD_CYCLES clocks after R, and sets DONE at the third cfg_clk edge after
        // that (the fourth if a synchronizer takes an extra edge), so the fifth edge reads it
        first_edge_ns = (close_edges == 1) ? cfg_rise_ns : cfg_rise_ns + CFG_PERIOD_NS;
        cross_ns = close_rise_ns + real'(END_HOLD_CYCLES) * period_ns;
        cross_edges = int'($floor((cross_ns - first_edge_ns) / CFG_PERIOD_NS + 1.0e-6)) + 1;
        last_edge = cross_edges + 5;

        if (clear) begin
            close_request(2, 1'b0, rdata);
            if (rdata[1] !== 1'b0) begin
                fail($sformatf("%s: STATUS read %08h at edge 2 after R, before the first end can set DONE, expected DONE 0",
                               what, rdata));
            end
            close_request(CLOSE_CLEAR_EDGE, 1'b1, rdata);
        end else begin
            close_request(5, 1'b0, rdata);
            if (rdata[1] !== 1'b1) begin
                fail($sformatf("%s: STATUS read %08h at edge 5 after R, after the first end has set DONE, expected DONE 1",
                               what, rdata));
            end
        end
        close_request(last_edge, 1'b0, rdata);
        $display("%s: first cfg_clk edge %0.3f ns after R, the second end crosses by edge %0d, STATUS read %08h at edge %0d",
                 what, first_edge_ns - close_rise_ns, cross_edges + 1, rdata, last_edge);
        if (rdata !== STATUS_DONE) begin
            fail($sformatf("%s: STATUS read %08h at edge %0d after R, after the second end can have set DONE, expected %08h",
                           what, rdata, last_edge, STATUS_DONE));
        end
    endtask

    // One stripe end, an aborted stripe's end a few clocks later, and STATUS around them
    task automatic close_trial(input int phase, input bit clear);
        int first;
        int last;
        int count;
        int gap;
        string what;
        first = first_cell_command();
        last = first + stripe_cells_from(first);
        count = stripe_points(0);
        what = $sformatf("close ends, phase %0d, %s", phase,
                         clear ? $sformatf("clear at edge %0d after R", CLOSE_CLEAR_EDGE) : "no clear");

        // Clear DONE and step the phase by whole clocks
        clear_done("before two close ends");
        wait_trial_phase();
        repeat (phase) @(negedge clk);

        // Run the stripe, the queued sof and the reset
        close_armed = 1'b0;
        close_rise_cycle = -1;
        close_sof_cycle = -1;
        capture_mode = 1'b1;
        capture_eof = 1'b0;
        capture_count = 0;
        fork
            close_cells(first, last);
            close_watch_ready(cells_taken + last - first);
            close_registers(clear, what);
        join
        close_armed = 1'b0;
        capture_mode = 1'b0;

        // The aborted stripe ends at the third edge after rst_n falls
        gap = close_sof_cycle + RESET_ENTRY_EDGE - close_rise_cycle;
        $display("%s: pix_ready rose at edge R, the second sof moved at R + %0d, rst_n took hold at R + %0d",
                 what, close_sof_cycle - close_rise_cycle, gap);
        if (gap >= END_HOLD_CYCLES) begin
            fail($sformatf("%s: the aborted stripe ended %0d clocks after R, outside the hold", what, gap));
        end

        // Check the first stripe's points
        if (capture_count != count || !capture_eof) begin
            fail($sformatf("%s: %0d points, expected %0d", what, capture_count, count));
        end
        for (int i = 0; i < capture_count && i < count; i++) begin
            if (capture[i] !== expected_point[sof_point[0] + i]) begin
                fail($sformatf("%s, point %0d: expected %s, seen %s", what, i, point_text(expected_point[sof_point[0] + i]),
                               point_text(capture[i])));
                break;
            end
        end
    endtask

    task automatic run_close_ends();
        prepare_small_case();
        $display("DONE with a stripe end and an aborted stripe's end within the hold, %0d phases", CLOSE_PHASES);
        reg_acquire();
        for (int phase = 0; phase < CLOSE_PHASES; phase++) begin
            close_trial(phase, 1'b0);
            close_trial(phase, 1'b1);
        end
        reg_release();
    endtask

    task automatic run_more(input string name);
        case (name)
            "sizes": run_sizes();
            "back_to_back": run_back_to_back();
            "rst_entry": run_reset_entry();
            "close_ends": run_close_ends();
            default: fail({"test ", name, " cannot follow another run"});
        endcase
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
            "rst_clk", "rst_cfg", "rst_both", "sizes", "back_to_back", "rst_entry", "close_ends": case_name = "small";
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
            "sizes", "back_to_back", "rst_entry", "close_ends": run_more(test_name);
            default: fail({"unknown test ", test_name});
        endcase

        // Check STATUS.DONE
        case (test_name)
            "idle": check_done_registers();
            "rst_clk": check_done_clk_reset();
            "rst_cfg": check_done_cfg_reset();
            "rst_both": check_done_stripes();
            default: ;
        endcase

        // Run a second test on the same bench
        if ($value$plusargs("then=%s", next_test)) begin
            $display("Test %s follows", next_test);
            test_name = next_test;
            run_more(test_name);
        end
        $display("%0d cells taken, %0d points received, %0d clk cycles", cells_taken, points_received, clk_cycle);
        finish_bench();
    end

endmodule
