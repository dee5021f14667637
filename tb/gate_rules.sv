// Clock gating rules

`timescale 1ns/1ps

package gate_rules_pkg;

    // Gates under watch
    localparam int UNIT = 0;
    localparam int PASS = 1;
    localparam int BUFFER = 2;
    localparam int STATE = 3;
    localparam int LANE = STATE + 8;
    localparam int MAX_LANES = 3;
    localparam int GATES = LANE + MAX_LANES;
    localparam int BANKS = 5;

    logic        enable [GATES];
    int unsigned edges [GATES] = '{default: 0};
    int unsigned gate_found [GATES] = '{default: 0};
    int unsigned accesses [BANKS] = '{default: 0};
    int unsigned bank_found [BANKS] = '{default: 0};

    function automatic int find(input string text, input string part);
        for (int i = 0; i + part.len() <= text.len(); i++) begin
            if (text.substr(i, i + part.len() - 1) == part) begin
                return i;
            end
        end
        return -1;
    endfunction

    // Read the digit that follows part in text, or -1
    function automatic int digit_after(input string text, input string part);
        int at;
        byte code;
        at = find(text, part);
        if (at < 0 || at + part.len() >= text.len()) begin
            return -1;
        end
        code = text[at + part.len()];
        return (code >= "0" && code <= "9") ? int'(code - "0") : -1;
    endfunction

    // Name the gate from its instance path, the same in the RTL and in a flat netlist
    function automatic int gate_of(input string path);
        int index;
        if (find(path, "u_pass_sched.u_unit_gate.") >= 0) begin
            return UNIT;
        end
        if (find(path, "u_pass_sched.u_pass_gate.") >= 0) begin
            return PASS;
        end
        if (find(path, "u_field_band.u_buffer_gate.") >= 0) begin
            return BUFFER;
        end
        if (find(path, "u_pass.u_state_gate.") >= 0) begin
            index = digit_after(path, "u_pass_sched.g_pass[");
            return (index >= 1 && index <= 8) ? STATE + index - 1 : -1;
        end
        if (find(path, "u_lane.u_unit_gate.") >= 0) begin
            index = digit_after(path, "g_lane[");
            return (index >= 0 && index < MAX_LANES) ? LANE + index : -1;
        end
        return -1;
    endfunction

    function automatic int bank_of(input string path);
        return digit_after(path, "u_field_band.u_band");
    endfunction

endpackage

// Clock gate probe
module gate_probe (
    input wire CLK,
    input wire ENA,
    input wire GCLK
);

    int gate = -1;

    initial begin
        gate = gate_rules_pkg::gate_of($sformatf("%m"));
        if (gate >= 0) begin
            gate_rules_pkg::gate_found[gate]++;
        end
    end

    always @(ENA or gate) begin
        if (gate >= 0) begin
            gate_rules_pkg::enable[gate] = ENA;
        end
    end

    always @(posedge GCLK) begin
        if (gate >= 0) begin
            gate_rules_pkg::edges[gate]++;
        end
    end

endmodule

// Field band macro probe
module bank_probe (
    input wire clk,
    input wire ce_in
);

    int bank = -1;

    initial begin
        bank = gate_rules_pkg::bank_of($sformatf("%m"));
        if (bank >= 0 && bank < gate_rules_pkg::BANKS) begin
            gate_rules_pkg::bank_found[bank]++;
        end
    end

    always @(posedge clk) begin
        if (bank >= 0 && bank < gate_rules_pkg::BANKS && ce_in === 1'b1) begin
            gate_rules_pkg::accesses[bank]++;
        end
    end

endmodule

// Gating rules at the ports
module gate_rules (
    input wire        clk,
    input wire        rst_n,
    input wire        cfg_clk,
    input wire        cfg_rst_n,
    input wire        pix_valid,
    input wire        pix_ready,
    input wire        pix_sof,
    input wire        dep_valid,
    input wire        dep_ready,
    input wire        dep_eof,
    input wire        reg_req,
    input wire        reg_ack,
    input wire        reg_we,
    input wire [7:0]  reg_addr,
    input wire [31:0] reg_wdata
);

    import gate_rules_pkg::*;

    // The internal reset ends five edges after rst_n rises at the latest, and
    // the output FIFO holds the last results for a few clocks after the
    // passes are done. 16 clocks cover both.
    localparam int SETTLE_CLOCKS = 16;

    // The init clock and the clock after it
    localparam int INIT_EDGES = 2;

    // Track the committed set
    // Writes are applied in the edge that takes them, because the bench may
    // present its next request inside the reg_ack cycle.
    logic [8:0]  width_working = 9'd256;
    logic [12:0] height_working = 13'd3072;
    logic [3:0]  passes_working = 4'd8;
    logic [8:0]  width_committed = 9'd256;
    logic [12:0] height_committed = 13'd3072;
    logic [3:0]  passes_committed = 4'd8;

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            width_working <= 9'd256;
            height_working <= 13'd3072;
            passes_working <= 4'd8;
            width_committed <= 9'd256;
            height_committed <= 13'd3072;
            passes_committed <= 4'd8;
        end else if (reg_req && !reg_ack && reg_we) begin
            case (reg_addr[7:2])
                6'h01: width_working <= reg_wdata[8:0];
                6'h02: height_working <= reg_wdata[12:0];
                6'h03: passes_working <= reg_wdata[3:0];
                6'h09: begin
                    width_committed <= width_working;
                    height_committed <= height_working;
                    passes_committed <= passes_working;
                end
                default: ;
            endcase
        end
    end

    // Follow the stripes
    bit          reset_seen = 1'b0;
    int          started = 0;
    int          ended = 0;
    int          quiet = 0;
    int          cells_left = 0;
    bit          window_open = 1'b0;
    int          stripe = 0;
    int          width = 0;
    int          height = 0;
    int          passes = 0;
    int unsigned edges_start [GATES];
    int unsigned accesses_start [BANKS];
    int unsigned accesses_before [BANKS];
    longint      idle_clocks = 0;
    int          judged = 0;
    bit          idle;

    assign idle = reset_seen && rst_n && started == ended && quiet >= SETTLE_CLOCKS && !(pix_valid && pix_sof);

    function automatic void open_window();
        window_open = 1'b1;
        stripe++;
        width = int'(width_committed);
        height = int'(height_committed);
        passes = (passes_committed > 4'd8) ? 8 : int'(passes_committed);
        edges_start = edges;
        accesses_start = accesses;
    endfunction

    // Judge one stripe against the gating rules
    function automatic void judge_window();
        int unsigned grown [GATES];
        int unsigned used [BANKS];
        int unsigned most [BANKS];
        int unsigned pairs;
        int unsigned unused_edges;
        window_open = 1'b0;
        judged++;
        for (int g = 0; g < GATES; g++) begin
            grown[g] = edges[g] - edges_start[g];
        end
        pairs = int'((width / 2) / 2 * (height / 2 + 1));

        // Check the state gates of the passes that the stripe leaves out
        unused_edges = 0;
        for (int k = passes + 1; k <= 8; k++) begin
            if (grown[STATE + k - 1] > unused_edges) begin
                unused_edges = grown[STATE + k - 1];
            end
            if (grown[STATE + k - 1] > INIT_EDGES) begin
                $error("gate rules: stripe %0d with %0d passes: the state gate of pass %0d passed %0d clock edges, more than the %0d of the init clock and the clock after",
                       stripe, passes, k, grown[STATE + k - 1], INIT_EDGES);
            end
        end

        // Check autofocus mode
        if (passes == 0) begin
            if (grown[PASS] > INIT_EDGES) begin
                $error("gate rules: stripe %0d in autofocus mode: the pass gate passed %0d clock edges, more than %0d",
                       stripe, grown[PASS], INIT_EDGES);
            end
            if (grown[BUFFER] > INIT_EDGES) begin
                $error("gate rules: stripe %0d in autofocus mode: the line buffer gate passed %0d clock edges, more than %0d",
                       stripe, grown[BUFFER], INIT_EDGES);
            end
            for (int lane = 0; lane < MAX_LANES; lane++) begin
                if (gate_found[LANE + lane] != 0 && grown[LANE + lane] != 0) begin
                    $error("gate rules: stripe %0d in autofocus mode: the unit gate of lane %0d passed %0d clock edges",
                           stripe, lane, grown[LANE + lane]);
                end
            end
        end

        // Check the line buffer accesses, three per pair for each pass that runs
        for (int m = 0; m < 4; m++) begin
            used[m] = accesses[m] - accesses_start[m];
            most[m] = 3 * pairs * ((2 * m + 1 <= passes) + (2 * m + 2 <= passes));
            if (used[m] > most[m]) begin
                $error("gate rules: stripe %0d with %0d passes: u_band%0d made %0d accesses, more than the %0d of three per pair for each of its passes that runs",
                       stripe, passes, m, used[m], most[m]);
            end
        end

        $display("Gate rules, stripe %0d (%0d x %0d cells, %0d passes): pass gate %0d edges, unused state gates at most %0d, line buffer accesses %0d %0d %0d %0d of at most %0d %0d %0d %0d",
                 stripe, width, height, passes, grown[PASS], unused_edges,
                 used[0], used[1], used[2], used[3], most[0], most[1], most[2], most[3]);
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
            started <= 0;
            ended <= 0;
            quiet <= 0;
            cells_left <= 0;
            if (window_open) begin
                $display("Gate rules, stripe %0d: not judged, as rst_n aborted it", stripe);
                window_open = 1'b0;
            end
        end else if (reset_seen) begin
            // Open a window at each cell with sof that starts a stripe
            // Cells are counted by position, so a stray sof inside a stripe
            // starts nothing.
            if (pix_valid && pix_ready && pix_sof && cells_left == 0) begin
                if (window_open) begin
                    judge_window();
                end
                open_window();
                cells_left <= width * height - 1;
                started <= started + 1;
                quiet <= 0;
            end else begin
                if (pix_valid && pix_ready && cells_left != 0) begin
                    cells_left <= cells_left - 1;
                end
                if (started == ended) begin
                    quiet <= (quiet < SETTLE_CLOCKS) ? quiet + 1 : quiet;
                end
            end

            if (dep_valid && dep_ready && dep_eof) begin
                ended <= ended + 1;
                quiet <= 0;
            end

            if (window_open && idle) begin
                judge_window();
            end
        end
    end

    // Check the idle engine at every falling edge
    // The enables are sampled in the low phase, where the ICG latch takes them.
    always @(negedge clk) begin
        if (idle) begin
            idle_clocks++;
            for (int g = 0; g < GATES; g++) begin
                if (gate_found[g] != 0 && enable[g] !== 1'b0) begin
                    $error("gate rules: the %s is enabled while the engine is idle",
                           g == UNIT ? "pass scheduler's unit gate" : g == PASS ? "pass gate" : g == BUFFER ? "line buffer gate" :
                           g < LANE ? $sformatf("state gate of pass %0d", g - STATE + 1) : $sformatf("unit gate of lane %0d", g - LANE));
                end
            end
            for (int m = 0; m < 4; m++) begin
                if (accesses[m] != accesses_before[m]) begin
                    $error("gate rules: u_band%0d was accessed while the engine is idle", m);
                end
            end
        end
        accesses_before = accesses;
    end

    // Require every probe in place
    initial begin
        int gates;
        int banks;
        #1;
        gates = 0;
        banks = 0;
        for (int g = 0; g < GATES; g++) begin
            gates += int'(gate_found[g]);
        end
        for (int m = 0; m < BANKS; m++) begin
            banks += int'(bank_found[m]);
        end
        for (int g = 0; g < LANE; g++) begin
            if (gate_found[g] != 1) begin
                $error("gate rules: gate %0d was found %0d times, not once", g, gate_found[g]);
            end
        end
        if (gate_found[LANE] != 1) begin
            $error("gate rules: the unit gate of lane 0 was not found");
        end
        for (int m = 0; m < BANKS; m++) begin
            if (bank_found[m] != 1) begin
                $error("gate rules: u_band%0d was found %0d times, not once", m, bank_found[m]);
            end
        end
        $display("Gate rules: probes on %0d clock gates and %0d field band macros", gates, banks);
    end

    final begin
        if (window_open) begin
            judge_window();
        end
        $display("Gate rules: %0d idle clocks checked, %0d stripes judged", idle_clocks, judged);
        if (idle_clocks == 0) begin
            $error("gate rules: the run gave no idle clock to check");
        end
    end

endmodule

bind ICGx1_ASAP7_75t_L gate_probe gate_probe (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));
bind fakeram_256x64 bank_probe bank_probe (.clk(clk), .ce_in(ce_in));
bind qpd_top gate_rules gate_rules (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_sof   (pix_sof),
    .dep_valid (dep_valid),
    .dep_ready (dep_ready),
    .dep_eof   (dep_eof),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata)
);
