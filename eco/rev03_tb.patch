--- a/tb/qpd_tb.sv
+++ b/tb/qpd_tb.sv
@@ -13,9 +13,22 @@
     localparam logic [7:0] ADDR_COMMIT = 8'h24;
     localparam logic [7:0] ADDR_STATUS = 8'h28;
     localparam logic [7:0] ADDR_ERROR = 8'h2C;
-    localparam logic [31:0] ID_VALUE = 32'h5150_4401;
+    localparam logic [31:0] ID_VALUE = 32'h5150_4403;
     localparam int RW_COUNT = 8;
 
+    // Revision 0x03
+    localparam logic [31:0] STATUS_DONE = 32'h2;
+    localparam int TRIAL_EDGES = 128;
+    localparam int TRIAL_GAP_PS = 1000000;
+    localparam int CLK_RESET_DELAY = 100;
+    localparam int CFG_RESET_EDGE = 14;
+    localparam int OP_NONE = 0;
+    localparam int OP_READ = 1;
+    localparam int OP_CLEAR = 2;
+    localparam int KIND_STRIPE = 0;
+    localparam int KIND_CLK_RESET = 1;
+    localparam int KIND_CFG_RESET = 2;
+
     // Vector storage
     localparam int STIM_DEPTH = 1 << 17;
     localparam int POINT_DEPTH = 1 << 16;
@@ -190,6 +203,24 @@
     int skip_hold_edges = 0;
     int mid_reset_cell = 0;
 
+    // DONE trials
+    longint trial_period_ps = 0;
+    longint trial_origin_ps = 0;
+    int trial_op [TRIAL_EDGES];
+    logic [31:0] trial_read [TRIAL_EDGES];
+    logic [31:0] timeline [TRIAL_EDGES];
+    int trial_reset_end = -1;
+    real trial_pin_time = 0.0;
+    real trial_edge_time [TRIAL_EDGES];
+    bit trial_clk_over = 1'b0;
+    int trial_count = 0;
+    int busy_rise = -1;
+    int busy_fall = -1;
+    int reset_end = -1;
+    bit done_state = 1'b0;
+    logic [31:0] trial_committed [RW_COUNT];
+    logic [31:0] trial_working [RW_COUNT];
+
     // ------------------------------------------------------------------
     // Utilities
 
@@ -752,7 +783,7 @@
             fail($sformatf("no reg_ack for a %s of address %02h", we ? "write" : "read", addr));
             return;
         end
-        if (we && rdata != 0) begin
+        if (we && rdata !== 0) begin
             fail($sformatf("write of address %02h acknowledged with reg_rdata %08h", addr, rdata));
         end
         if (we) begin
@@ -777,7 +808,7 @@
                               input string what);
         logic [31:0] rdata;
         reg_access(1'b0, addr, '0, rdata);
-        if ((rdata & mask) != (value & mask)) begin
+        if ((rdata & mask) !== (value & mask)) begin
             fail($sformatf("%s: read %08h from address %02h, expected %08h (mask %08h)", what, rdata, addr, value, mask));
         end
     endtask
@@ -786,7 +817,7 @@
     task automatic reg_expect_held(input logic [7:0] addr, input logic [31:0] value, input string what);
         logic [31:0] rdata;
         reg_transfer(1'b0, addr, '0, rdata);
-        if (rdata != value) begin
+        if (rdata !== value) begin
             fail($sformatf("%s: read %08h from address %02h, expected %08h", what, rdata, addr, value));
         end
     endtask
@@ -924,7 +955,7 @@
                 end
                 4'h3: begin
                     reg_access(1'b0, command[39:32], '0, rdata);
-                    if (rdata != command[31:0] && !stim_abort) begin
+                    if (rdata !== command[31:0] && !stim_abort) begin
                         fail($sformatf("command %0d: read %08h from address %02h, expected %08h",
                                        index, rdata, command[39:32], command[31:0]));
                     end
@@ -1317,16 +1348,16 @@
         reg_acquire();
         reg_chain = 1'b1;
         reg_transfer(1'b0, ADDR_ID, '0, rdata);
-        if (rdata != ID_VALUE) begin
+        if (rdata !== ID_VALUE) begin
             fail($sformatf("first chained read gave %08h", rdata));
         end
         reg_chain = 1'b1;
         reg_transfer(1'b0, ADDR_HEIGHT, '0, rdata);
-        if ((rdata & rw_mask(1)) != (working[1] & rw_mask(1))) begin
+        if ((rdata & rw_mask(1)) !== (working[1] & rw_mask(1))) begin
             fail($sformatf("second chained read gave %08h", rdata));
         end
         reg_transfer(1'b0, ADDR_PASSES, '0, rdata);
-        if ((rdata & rw_mask(2)) != (working[2] & rw_mask(2))) begin
+        if ((rdata & rw_mask(2)) !== (working[2] & rw_mask(2))) begin
             fail($sformatf("third chained read gave %08h", rdata));
         end
         reg_release();
@@ -1435,12 +1466,13 @@
         reg_release();
         sink_stall = 0;
 
-        // Start the case over, with a request in the first cycle after the reset
+        // Read STATUS in the first cycle after the reset, then start the case over
         shadow_defaults();
         stim_abort = 1'b0;
         stim_stripe = -1;
         stim_position = 0;
         reg_now = 1'b1;
+        reg_expect(ADDR_STATUS, 32'h0, '1, "STATUS in the first cycle after both resets");
         run_stim(0, 1'b0);
         finish_stream();
     endtask
@@ -1549,6 +1581,555 @@
     endtask
 
     // ------------------------------------------------------------------
+    // STATUS.DONE trials
+
+    // Each trial offers the case's first stripe at the same phase of clk and
+    // cfg_clk, so BUSY falls at the same cfg_clk edge in every trial. Two
+    // trials that read STATUS on alternate edges, one for each parity, give
+    // STATUS at every edge, and later trials put a clear or a read on an exact
+    // edge of that timeline.
+
+    // Copy the time to a real first, because Verilator truncates $realtime in a cast
+    function automatic longint time_ps();
+        real now;
+        now = $realtime;
+        return longint'(now * 1000.0);
+    endfunction
+
+    function automatic longint common_period(input longint first, input longint second);
+        longint low;
+        longint high;
+        longint rest;
+        high = first;
+        low = second;
+        while (low != 0) begin
+            rest = high % low;
+            high = low;
+            low = rest;
+        end
+        return first / high * second;
+    endfunction
+
+    function automatic void clear_ops();
+        for (int i = 0; i < TRIAL_EDGES; i++) begin
+            trial_op[i] = OP_NONE;
+            trial_read[i] = 'x;
+        end
+    endfunction
+
+    // Put a request on an edge of the next trial
+    function automatic void put_op(input int edge_index, input int op);
+        if (edge_index < 0 || edge_index >= TRIAL_EDGES) begin
+            fail($sformatf("trial request at edge %0d, outside the trial's %0d edges", edge_index, TRIAL_EDGES));
+            return;
+        end
+        if ((edge_index > 0 && trial_op[edge_index - 1] != OP_NONE) ||
+            (edge_index + 1 < TRIAL_EDGES && trial_op[edge_index + 1] != OP_NONE)) begin
+            fail($sformatf("trial requests at edge %0d and next to it, closer than the port takes them", edge_index));
+            return;
+        end
+        trial_op[edge_index] = op;
+    endfunction
+
+    function automatic string op_text(input int op);
+        return op == OP_CLEAR ? "clear" : "read";
+    endfunction
+
+    // Hold the port and make the source and sink steady
+    task automatic prepare_trials();
+        wait_not_busy();
+        sink_mode = 0;
+        source_mode = 0;
+        sink_stall = 0;
+        repeat (4) @(negedge clk);
+        reg_acquire();
+    endtask
+
+    // Clear DONE outside a trial and check that STATUS reads 0
+    task automatic clear_done(input string what);
+        logic [31:0] rdata;
+        reg_transfer(1'b1, ADDR_STATUS, STATUS_DONE, rdata);
+        reg_transfer(1'b0, ADDR_STATUS, '0, rdata);
+        if (rdata !== 32'h0) begin
+            fail($sformatf("STATUS after a clear %s: read %08h, expected 00000000", what, rdata));
+        end
+        done_state = 1'b0;
+    endtask
+
+    task automatic trial_cells(input int first, input int last);
+        bit taken;
+        for (int index = first; index < last; index++) begin
+            offer_cell(stim[index][42:0], 1'b1, taken);
+            if (!taken) begin
+                break;
+            end
+        end
+        pix_valid = 1'b0;
+    endtask
+
+    // Pull rst_n at a fixed time after the stripe is offered
+    task automatic trial_clk_reset(input int cycles);
+        #(real'(CLK_RESET_DELAY) * period_ns);
+        rst_n = 1'b0;
+        trial_pin_time = $realtime;
+        #(real'(cycles) * period_ns);
+        rst_n = 1'b1;
+        wait_clk_reset_end();
+        trial_clk_over = 1'b1;
+    endtask
+
+    // Present each request so that the port takes it at its edge
+    task automatic trial_requests(input int kind);
+        bit pulsed;
+        pulsed = 1'b0;
+        @(negedge cfg_clk);
+        for (int edge_index = 0; edge_index <= TRIAL_EDGES; edge_index++) begin
+            // Take the answer to the request of the last edge
+            if (edge_index > 0 && trial_op[edge_index - 1] != OP_NONE) begin
+                if (reg_ack !== 1'b1) begin
+                    fail($sformatf("trial edge %0d: no reg_ack for the %s of STATUS", edge_index - 1,
+                                   op_text(trial_op[edge_index - 1])));
+                end
+                trial_read[edge_index - 1] = reg_rdata;
+                reg_req = 1'b0;
+            end
+
+            // Note the first edge that can take a request after the trial's reset
+            if (trial_reset_end < 0 && kind == KIND_CLK_RESET && trial_clk_over) begin
+                trial_reset_end = edge_index;
+            end
+            if (trial_reset_end < 0 && kind == KIND_CFG_RESET && pulsed && cfg_rst_n && cfg_rise_edges >= 4) begin
+                trial_reset_end = edge_index;
+            end
+
+            // Pull cfg_rst_n for its minimum length
+            if (kind == KIND_CFG_RESET && edge_index == CFG_RESET_EDGE) begin
+                pulsed = 1'b1;
+                fork
+                    begin
+                        #(0.5);
+                        cfg_rst_n = 1'b0;
+                        #(4.0 * CFG_PERIOD_NS);
+                        cfg_rst_n = 1'b1;
+                    end
+                join_none
+            end
+
+            if (edge_index == TRIAL_EDGES) begin
+                break;
+            end
+            if (trial_op[edge_index] != OP_NONE) begin
+                reg_req = 1'b1;
+                reg_we = trial_op[edge_index] == OP_CLEAR;
+                reg_addr = ADDR_STATUS;
+                reg_wdata = reg_we ? STATUS_DONE : 32'h0;
+            end
+            @(posedge cfg_clk);
+            trial_edge_time[edge_index] = $realtime;
+            @(negedge cfg_clk);
+        end
+        reg_req = 1'b0;
+    endtask
+
+    // Compare the points of the trial's stripe, of which an aborted one gives a part
+    function automatic void check_trial_points(input int kind);
+        int base;
+        int count;
+        base = sof_point[0];
+        count = stripe_points(0);
+        if (capture_count > count || (kind != KIND_CLK_RESET && capture_count != count)) begin
+            fail($sformatf("trial %0d gave %0d points, expected %0d", trial_count, capture_count, count));
+        end
+        for (int i = 0; i < capture_count && i < count; i++) begin
+            if (capture[i] !== expected_point[base + i]) begin
+                fail($sformatf("trial %0d, point %0d: expected %s, seen %s", trial_count, i,
+                               point_text(expected_point[base + i]), point_text(capture[i])));
+                break;
+            end
+        end
+    endfunction
+
+    // Run one trial from the trial phase of both clocks
+    task automatic run_trial(input int kind, input int reset_cycles, input string what);
+        int first;
+        int last;
+        longint wait_ps;
+        first = first_cell_command();
+        last = first + stripe_cells_from(first);
+        trial_count++;
+
+        // Wait for the phase, after a quiet gap
+        if (trial_period_ps == 0) begin
+            trial_period_ps = common_period(longint'(period_ns * 1000.0), longint'(CFG_PERIOD_NS * 1000.0));
+            @(negedge clk);
+            trial_origin_ps = time_ps() + 100;
+        end
+        wait_ps = trial_period_ps - (time_ps() - trial_origin_ps) % trial_period_ps;
+        if (wait_ps < TRIAL_GAP_PS) begin
+            wait_ps += trial_period_ps;
+        end
+        #(real'(wait_ps) / 1000.0);
+        $display("Trial %0d at %t: %s", trial_count, $realtime, what);
+
+        trial_reset_end = -1;
+        trial_clk_over = 1'b0;
+        capture_mode = 1'b1;
+        capture_eof = 1'b0;
+        capture_count = 0;
+        fork
+            trial_cells(first, last);
+            trial_requests(kind);
+            if (kind == KIND_CLK_RESET) begin
+                trial_clk_reset(reset_cycles);
+            end
+        join
+        capture_mode = 1'b0;
+        check_trial_points(kind);
+
+        // Restore the registers that cfg_rst_n returned to their defaults
+        if (kind == KIND_CFG_RESET) begin
+            shadow_defaults();
+            restore_registers(trial_committed, trial_working);
+        end
+        if (kind != KIND_STRIPE && reset_end >= 0 && trial_reset_end != reset_end) begin
+            fail($sformatf("trial %0d: the reset ended before edge %0d, in the timeline before edge %0d",
+                           trial_count, trial_reset_end, reset_end));
+        end
+    endtask
+
+    // Check every read of a trial against the timeline's BUSY and the DONE rules
+    // DONE is set in the edge at which BUSY first reads 0, which wins over a
+    // clear in that edge, and cfg_rst_n clears it.
+    function automatic void check_trial_reads(input int kind, input bit done_before, input string what);
+        bit done;
+        logic [31:0] want;
+        int wrong;
+        done = done_before;
+        wrong = 0;
+        for (int t = 0; t < TRIAL_EDGES; t++) begin
+            if (kind == KIND_CFG_RESET && t == CFG_RESET_EDGE) begin
+                done = 1'b0;
+            end
+            if (trial_op[t] == OP_READ) begin
+                want = {30'h0, done, timeline[t][0]};
+                if (trial_read[t] !== want) begin
+                    wrong++;
+                end
+                if (trial_read[t] !== want && wrong <= 2) begin
+                    fail($sformatf("%s, edge %0d: STATUS read %08h, expected %08h (BUSY reads 1 from edge %0d to %0d, DONE set at edge %0d)",
+                                   what, t, trial_read[t], want, busy_rise, busy_fall - 1, busy_fall));
+                end
+            end
+            if (t == busy_fall) begin
+                done = 1'b1;
+            end else if (trial_op[t] == OP_CLEAR) begin
+                done = 1'b0;
+            end
+        end
+        if (wrong > 2) begin
+            fail($sformatf("%s: %0d more reads of STATUS differ", what, wrong - 2));
+        end
+        done_state = done;
+    endfunction
+
+    task automatic run_checked_trial(input int kind, input int reset_cycles, input string what);
+        bit done_before;
+        done_before = done_state;
+        run_trial(kind, reset_cycles, what);
+        check_trial_reads(kind, done_before, what);
+    endtask
+
+    // Find one run of BUSY reads at 1 from an edge on, and where it ends
+    function automatic bit busy_run(input int from, input bit starts_high, input string what);
+        int rise;
+        int fall;
+        rise = starts_high ? from : -1;
+        fall = -1;
+        if (starts_high && timeline[from][0] !== 1'b1) begin
+            fail($sformatf("%s: BUSY reads 0 at edge %0d, where the stripe still runs", what, from));
+            return 1'b0;
+        end
+        for (int t = from; t < TRIAL_EDGES; t++) begin
+            if ($isunknown(timeline[t])) begin
+                fail($sformatf("%s: STATUS read %08h at edge %0d", what, timeline[t], t));
+                return 1'b0;
+            end
+            if (timeline[t][0] && rise < 0) begin
+                rise = t;
+            end else if (!timeline[t][0] && rise >= 0 && fall < 0) begin
+                fall = t;
+            end else if (timeline[t][0] && fall >= 0) begin
+                fail($sformatf("%s: BUSY reads 1 again at edge %0d after it fell at edge %0d", what, t, fall));
+                return 1'b0;
+            end
+        end
+        if (rise < 0 || fall < 0) begin
+            fail($sformatf("%s: BUSY %s within the trial's %0d edges", what, rise < 0 ? "never reads 1" : "never falls",
+                           TRIAL_EDGES));
+            return 1'b0;
+        end
+        busy_rise = rise;
+        busy_fall = fall;
+        return 1'b1;
+    endfunction
+
+    // Read STATUS at every edge over two trials and find the edges of BUSY
+    task automatic run_timeline(input int kind, input int reset_cycles, input string what);
+        int pair_op [2][TRIAL_EDGES];
+        logic [31:0] pair_read [2][TRIAL_EDGES];
+        bit pair_done [2];
+        int pair_end [2];
+        bit found;
+        string scenario;
+        busy_rise = -1;
+        busy_fall = -1;
+        reset_end = -1;
+        for (int parity = 0; parity < 2; parity++) begin
+            if (kind != KIND_CFG_RESET) begin
+                clear_done("before a timeline trial");
+            end
+            clear_ops();
+            for (int t = parity; t < TRIAL_EDGES; t += 2) begin
+                if (kind != KIND_CFG_RESET || t < CFG_RESET_EDGE - 1 || t > CFG_RESET_EDGE + 7) begin
+                    put_op(t, OP_READ);
+                end
+            end
+            pair_done[parity] = done_state;
+            run_trial(kind, reset_cycles, $sformatf("%s, STATUS read at every other edge from edge %0d", what, parity));
+            pair_op[parity] = trial_op;
+            pair_read[parity] = trial_read;
+            pair_end[parity] = trial_reset_end;
+            done_state = 1'b1;
+            for (int t = parity; t < TRIAL_EDGES; t += 2) begin
+                timeline[t] = trial_read[t];
+            end
+        end
+        if (pair_end[0] != pair_end[1]) begin
+            fail($sformatf("%s: the reset ended before edge %0d in one trial and before edge %0d in the other",
+                           what, pair_end[0], pair_end[1]));
+        end
+        reset_end = pair_end[0];
+
+        // Find BUSY in the combined reads
+        if (kind == KIND_CFG_RESET) begin
+            if (reset_end != CFG_RESET_EDGE + 8) begin
+                fail($sformatf("%s: the first request after cfg_rst_n is taken at edge %0d, expected %0d (four edges after the pin rises)",
+                               what, reset_end, CFG_RESET_EDGE + 8));
+                return;
+            end
+            if (timeline[CFG_RESET_EDGE - 2][0] !== 1'b1) begin
+                fail($sformatf("%s: BUSY reads 0 at edge %0d, so cfg_rst_n does not meet a running stripe",
+                               what, CFG_RESET_EDGE - 2));
+            end
+            for (int t = reset_end; t < reset_end + 2; t++) begin
+                if (timeline[t] !== 32'h0) begin
+                    fail($sformatf("%s: STATUS read %08h at edge %0d, the %s edge after cfg_rst_n, expected 00000000",
+                                   what, timeline[t], t, t == reset_end ? "first" : "second"));
+                end
+            end
+            found = busy_run(reset_end + 2, 1'b1, what);
+            if (found) begin
+                $display("%s: BUSY reads 0 at edges %0d and %0d after cfg_rst_n, 1 from %0d to %0d, DONE set at edge %0d",
+                         what, reset_end, reset_end + 1, reset_end + 2, busy_fall - 1, busy_fall);
+            end
+        end else begin
+            found = busy_run(0, 1'b0, what);
+            if (found) begin
+                $display("%s: BUSY reads 1 from edge %0d to %0d, DONE set at edge %0d", what, busy_rise, busy_fall - 1, busy_fall);
+            end
+        end
+        if (!found) begin
+            return;
+        end
+
+        // Check DONE in both trials
+        for (int parity = 0; parity < 2; parity++) begin
+            trial_op = pair_op[parity];
+            trial_read = pair_read[parity];
+            check_trial_reads(kind, pair_done[parity], $sformatf("%s, reads from edge %0d", what, parity));
+        end
+    endtask
+
+    // A full stripe between two reads, then writes of each STATUS bit
+    task automatic check_done_registers();
+        $display("DONE after a full stripe of the case between two reads of STATUS");
+        load_case(case_name);
+        resume_at(0);
+        run_stim(0, 1'b1);
+        reg_expect(ADDR_STATUS, 32'h0, '1, "STATUS before the stripe");
+        offer_first_stripe();
+        wait_points(expected_count);
+        repeat (64) @(negedge cfg_clk);
+        reg_expect(ADDR_STATUS, STATUS_DONE, '1, "STATUS after a full stripe between two reads");
+
+        $display("Writes to STATUS with bit 1 at 0");
+        reg_write(ADDR_STATUS, 32'h0);
+        reg_expect(ADDR_STATUS, STATUS_DONE, '1, "STATUS after a write of 0");
+        reg_write(ADDR_STATUS, ~STATUS_DONE);
+        reg_expect(ADDR_STATUS, STATUS_DONE, '1, "STATUS after a write of every bit but bit 1");
+        for (int bit_index = 0; bit_index < 32; bit_index++) begin
+            if (bit_index != 1) begin
+                reg_write(ADDR_STATUS, 32'h1 << bit_index);
+                reg_expect(ADDR_STATUS, STATUS_DONE, '1, $sformatf("STATUS after a write of bit %0d alone", bit_index));
+            end
+        end
+
+        $display("Clears of DONE while idle");
+        reg_write(ADDR_STATUS, STATUS_DONE);
+        reg_expect(ADDR_STATUS, 32'h0, '1, "STATUS after a clear while DONE is 1");
+        reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+        reg_expect(ADDR_STATUS, 32'h0, '1, "STATUS after a clear while DONE is 0");
+        reg_expect(ADDR_ID, ID_VALUE, '1, "ID after the writes to STATUS");
+    endtask
+
+    // Minimum-size stripes and clears on the edges around BUSY
+    task automatic check_done_stripes();
+        int rise;
+        int fall;
+        int middle;
+        string what;
+        $display("DONE trials with stripes of %0d x %0d cells", committed[0], committed[1]);
+        prepare_trials();
+        what = "stripe";
+        run_timeline(KIND_STRIPE, 0, what);
+        if (busy_fall < 0) begin
+            reg_release();
+            return;
+        end
+        rise = busy_rise;
+        fall = busy_fall;
+        middle = (rise + fall) / 2;
+
+        // Stripe while DONE is 1
+        clear_ops();
+        put_op(rise + 1, OP_READ);
+        put_op(fall - 1, OP_READ);
+        put_op(fall + 1, OP_READ);
+        run_checked_trial(KIND_STRIPE, 0, "stripe that ends while DONE is 1");
+
+        // Clear while a stripe runs
+        clear_ops();
+        put_op(rise + 1, OP_READ);
+        put_op(middle, OP_CLEAR);
+        put_op(middle + 2, OP_READ);
+        put_op(fall, OP_READ);
+        put_op(fall + 2, OP_READ);
+        run_checked_trial(KIND_STRIPE, 0, "clear while a stripe runs and DONE is 1");
+
+        // Clear in the edge before BUSY rises
+        clear_ops();
+        if (rise >= 3) begin
+            put_op(rise - 3, OP_READ);
+        end
+        put_op(rise - 1, OP_CLEAR);
+        put_op(rise + 1, OP_READ);
+        put_op(fall + 1, OP_READ);
+        run_checked_trial(KIND_STRIPE, 0, "clear taken one edge before BUSY reads 1");
+
+        // Clears before the stripe, in the edge that sets DONE, and after it
+        clear_done("after a stripe");
+        clear_ops();
+        put_op(0, OP_CLEAR);
+        put_op(2, OP_READ);
+        put_op(fall, OP_CLEAR);
+        put_op(fall + 2, OP_READ);
+        put_op(fall + 4, OP_CLEAR);
+        put_op(fall + 6, OP_READ);
+        put_op(fall + 8, OP_CLEAR);
+        put_op(fall + 10, OP_READ);
+        run_checked_trial(KIND_STRIPE, 0, "clear while DONE is 0, in the edge that sets it, while it is 1 and while it is 0 again");
+
+        // Stripe between two reads
+        clear_done("after the clears");
+        clear_ops();
+        put_op(0, OP_READ);
+        put_op(TRIAL_EDGES - 2, OP_READ);
+        run_checked_trial(KIND_STRIPE, 0, "stripe between two reads of STATUS");
+        reg_release();
+    endtask
+
+    // rst_n alone in mid-stripe, and a clear in the first cfg_clk cycle after it
+    task automatic check_done_clk_reset();
+        int lengths [2] = '{4, 40};
+        string what;
+        logic [31:0] rdata;
+        $display("DONE trials with rst_n in the middle of a stripe");
+        prepare_trials();
+        foreach (lengths[i]) begin
+            what = $sformatf("rst_n for %0d cycles in mid-stripe", lengths[i]);
+            run_timeline(KIND_CLK_RESET, lengths[i], what);
+            if (busy_fall < 0) begin
+                continue;
+            end
+            $display("%s: the first request after rst_n is taken at edge %0d and reads %08h",
+                     what, reset_end, timeline[reset_end]);
+
+            // BUSY reads 0 within four cfg_clk cycles of the reset taking hold
+            if (trial_edge_time[busy_fall - 1] >= trial_pin_time + 3.0 * period_ns + 4.0 * CFG_PERIOD_NS) begin
+                fail($sformatf("%s: BUSY still reads 1 at edge %0d, %0.3f ns after rst_n fell", what, busy_fall - 1,
+                               trial_edge_time[busy_fall - 1] - trial_pin_time));
+            end
+
+            // rst_n while idle keeps DONE
+            if (i == 0) begin
+                clk_reset_pulse(4);
+                wait_clk_reset_end();
+                repeat (8) @(negedge cfg_clk);
+                reg_transfer(1'b0, ADDR_STATUS, '0, rdata);
+                if (rdata !== STATUS_DONE) begin
+                    fail($sformatf("STATUS after rst_n while idle: read %08h, expected %08h", rdata, STATUS_DONE));
+                end
+            end
+
+            // Clear in the first cfg_clk cycle after the reset
+            clear_done("after the timeline");
+            clear_ops();
+            put_op(reset_end, OP_CLEAR);
+            for (int t = reset_end + 2; t < TRIAL_EDGES; t += 2) begin
+                put_op(t, OP_READ);
+            end
+            run_checked_trial(KIND_CLK_RESET, lengths[i], $sformatf("%s, clear in the first cycle after it", what));
+            $display("%s: clear at edge %0d, DONE set at edge %0d, DONE reads %0d after the clear", what, reset_end,
+                     busy_fall, done_state);
+
+            // Clear in the edge at which the aborted stripe sets DONE
+            if (i == 0) begin
+                clear_done("after the clear");
+                clear_ops();
+                put_op(busy_fall, OP_CLEAR);
+                put_op(busy_fall + 2, OP_READ);
+                put_op(busy_fall + 4, OP_READ);
+                run_checked_trial(KIND_CLK_RESET, lengths[i], $sformatf("%s, clear in the edge that sets DONE", what));
+            end
+        end
+        reg_release();
+    endtask
+
+    // cfg_rst_n alone in mid-stripe, and a clear in the first cycle after it
+    task automatic check_done_cfg_reset();
+        string what;
+        $display("DONE trials with cfg_rst_n in the middle of a stripe");
+        prepare_trials();
+        trial_committed = committed;
+        trial_working = working;
+        clear_done("before the trials");
+        what = "cfg_rst_n in mid-stripe";
+        run_timeline(KIND_CFG_RESET, 0, what);
+        if (busy_fall < 0) begin
+            reg_release();
+            return;
+        end
+        clear_ops();
+        put_op(CFG_RESET_EDGE - 2, OP_READ);
+        put_op(reset_end, OP_CLEAR);
+        for (int t = reset_end + 2; t < TRIAL_EDGES; t += 2) begin
+            put_op(t, OP_READ);
+        end
+        run_checked_trial(KIND_CFG_RESET, 0, $sformatf("%s, clear in the first cycle after it", what));
+        reg_release();
+    endtask
+
+    // ------------------------------------------------------------------
     // Main
 
     initial begin : main
@@ -1633,6 +2214,15 @@
             "rst_copy": run_copy();
             default: fail({"unknown test ", test_name});
         endcase
+
+        // Check STATUS.DONE
+        case (test_name)
+            "idle": check_done_registers();
+            "rst_clk": check_done_clk_reset();
+            "rst_cfg": check_done_cfg_reset();
+            "rst_both": check_done_stripes();
+            default: ;
+        endcase
         $display("%0d cells taken, %0d points received, %0d clk cycles", cells_taken, points_received, clk_cycle);
         finish_bench();
     end
--- a/scripts/four_state_tb.v
+++ b/scripts/four_state_tb.v
@@ -196,8 +196,24 @@
         $display("four_state: reg_ack %b reg_rdata %h after a read of ID", reg_ack, reg_rdata);
 
         // Check the identifier and its revision ties
-        if (reg_ack !== 1'b1 || reg_rdata !== 32'h5150_4401) begin
-            $display("four_state: FAIL ID read %h with reg_ack %b, expected 51504401", reg_rdata, reg_ack);
+        if (reg_ack !== 1'b1 || reg_rdata !== 32'h5150_4403) begin
+            $display("four_state: FAIL ID read %h with reg_ack %b, expected 51504403", reg_rdata, reg_ack);
+            cfg_failures = cfg_failures + 1;
+        end
+
+        // Read STATUS at the next edge that can take a request
+        @(negedge cfg_clk);
+        reg_addr = 8'h28;
+        reg_req = 1'b1;
+        @(posedge cfg_clk);
+        @(negedge cfg_clk);
+        reg_req = 1'b0;
+        reg_addr = 8'h00;
+        $display("four_state: reg_ack %b reg_rdata %h after a read of STATUS", reg_ack, reg_rdata);
+
+        // Check that BUSY and DONE are known and 0 after the reset
+        if (reg_ack !== 1'b1 || reg_rdata !== 32'h0000_0000) begin
+            $display("four_state: FAIL STATUS read %h with reg_ack %b, expected 00000000", reg_rdata, reg_ack);
             cfg_failures = cfg_failures + 1;
         end
 
@@ -208,8 +224,8 @@
         $display("four_state: info: dep_data %b (%0d unknown bits)", dep_data, unknown_bits({10'd0, dep_data}));
         $display("four_state: info: reg_rdata %h (%0d unknown bits), unknown in %0d of %0d acknowledged cycles",
                  reg_rdata, unknown_bits(reg_rdata), rdata_unknown, ack_count);
-        if (ack_count != 1) begin
-            $display("four_state: FAIL %0d reg_ack cycles for one request", ack_count);
+        if (ack_count != 2) begin
+            $display("four_state: FAIL %0d reg_ack cycles for two requests", ack_count);
             cfg_failures = cfg_failures + 1;
         end
         if (clk_failures + cfg_failures == 0) begin
