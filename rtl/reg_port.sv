// Register port

module reg_port (
    input  logic         cfg_clk,
    input  logic         cfg_rst,
    input  logic         test_en,
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    output logic [8:0]   com_width,
    output logic [12:0]  com_height,
    output logic [3:0]   com_passes,
    output logic [2:0]   com_range_shift,
    output logic [3:0]   com_conf_shift,
    output logic [127:0] com_range,
    input  logic         sts_busy,
    input  logic [2:0]   err_set,
    input  logic         end_set
);

    localparam logic [5:0] ADDR_ID = 6'd0;
    localparam logic [5:0] ADDR_WIDTH = 6'd1;
    localparam logic [5:0] ADDR_HEIGHT = 6'd2;
    localparam logic [5:0] ADDR_PASSES = 6'd3;
    localparam logic [5:0] ADDR_SHIFTS = 6'd4;
    localparam logic [5:0] ADDR_RANGE0 = 6'd5;
    localparam logic [5:0] ADDR_RANGE1 = 6'd6;
    localparam logic [5:0] ADDR_RANGE2 = 6'd7;
    localparam logic [5:0] ADDR_RANGE3 = 6'd8;
    localparam logic [5:0] ADDR_COMMIT = 6'd9;
    localparam logic [5:0] ADDR_STATUS = 6'd10;
    localparam logic [5:0] ADDR_ERROR = 6'd11;

    localparam logic [23:0] BLOCK_ID = 24'h51_5044;
    localparam logic [8:0] WIDTH_DEFAULT = 9'd256;
    localparam logic [12:0] HEIGHT_DEFAULT = 13'd3072;
    localparam logic [3:0] PASSES_DEFAULT = 4'd8;
    localparam logic [2:0] RANGE_SHIFT_DEFAULT = 3'd2;
    localparam logic [3:0] CONF_SHIFT_DEFAULT = 4'd10;
    localparam logic [127:0] RANGE_DEFAULT = 128'h212F3D4B_59677583_919FADBB_C9D7E5F3;

    logic [5:0]   index;
    logic         take;
    logic         take_write;
    logic         work_write;
    logic         commit_write;
    logic         error_write;
    logic         status_write;
    logic [31:0]  read_data;
    logic [7:0]   revision;

    logic         work_load;
    logic         work_gate_en;
    logic         dirty;
    logic         dirty_next;
    logic         commit_gate_en;
    logic [2:0]   error_clear;
    logic         work_clk;
    logic         commit_clk;

    logic [8:0]   width;
    logic [12:0]  height;
    logic [3:0]   passes;
    logic [2:0]   range_shift;
    logic [3:0]   conf_shift;
    logic [127:0] range_table;
    logic [2:0]   error;
    logic         done;
    logic         done_clear;

    // Decode the request
    assign index = reg_addr[7:2];
    assign take = reg_req & ~reg_ack & ~cfg_rst;
    assign take_write = take & reg_we;
    assign work_write = take_write & (index >= ADDR_WIDTH) & (index <= ADDR_RANGE3);
    assign commit_write = take_write & (index == ADDR_COMMIT);
    assign error_write = take_write & (index == ADDR_ERROR);
    assign status_write = take_write & (index == ADDR_STATUS);

    // Take the revision from tie cells
    // Each bit of ID[7:0] is its own tie cell, so that a change of metal alone
    // can move a bit to the tie of the other value that the layout places
    // beside it.
    TIEHIx1_ASAP7_75t_L u_rev_tie_0 (.H(revision[0]));
    TIELOx1_ASAP7_75t_L u_rev_tie_1 (.L(revision[1]));
    TIEHIx1_ASAP7_75t_L u_rev_tie_2 (.H(revision[2]));
    TIELOx1_ASAP7_75t_L u_rev_tie_3 (.L(revision[3]));
    TIELOx1_ASAP7_75t_L u_rev_tie_4 (.L(revision[4]));
    TIELOx1_ASAP7_75t_L u_rev_tie_5 (.L(revision[5]));
    TIELOx1_ASAP7_75t_L u_rev_tie_6 (.L(revision[6]));
    TIELOx1_ASAP7_75t_L u_rev_tie_7 (.L(revision[7]));

    // Select read data
    always_comb begin
        read_data = '0;
        case (index)
            ADDR_ID:     read_data = {BLOCK_ID, revision};
            ADDR_WIDTH:  read_data[8:0] = width;
            ADDR_HEIGHT: read_data[12:0] = height;
            ADDR_PASSES: read_data[3:0] = passes;
            ADDR_SHIFTS: begin
                read_data[2:0] = range_shift;
                read_data[11:8] = conf_shift;
            end
            ADDR_RANGE0: read_data = range_table[31:0];
            ADDR_RANGE1: read_data = range_table[63:32];
            ADDR_RANGE2: read_data = range_table[95:64];
            ADDR_RANGE3: read_data = range_table[127:96];
            ADDR_STATUS: read_data[1:0] = {done, sts_busy};
            ADDR_ERROR:  read_data[2:0] = error;
            default:     read_data = '0;
        endcase
    end

    // Acknowledge and return read data
    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            reg_ack <= 1'b0;
            reg_rdata <= '0;
        end else begin
            reg_ack <= take;
            reg_rdata <= (take & ~reg_we) ? read_data : '0;
        end
    end

    // Register the write
    // A write to a working register lands in the edge that ends its reg_ack
    // cycle, because the gate in front of the working registers needs an
    // enable flop. The requester holds the address and data until that edge,
    // and no request is taken in it, so every later read or COMMIT sees the
    // write.
    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            work_load <= 1'b0;
            work_gate_en <= 1'b1;
        end else begin
            work_load <= work_write;
            work_gate_en <= work_write;
        end
    end

    // Track uncommitted writes
    // The committed set is clocked only while the working set differs from
    // it, so that a COMMIT still loads it in the edge that takes the request.
    // A COMMIT with nothing to copy finds the gate closed and changes nothing.
    assign dirty_next = work_load | (dirty & ~commit_write);

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            dirty <= 1'b0;
            commit_gate_en <= 1'b1;
        end else begin
            dirty <= dirty_next;
            commit_gate_en <= dirty_next;
        end
    end

    // Working registers
    clock_gate u_work_gate (
        .clk     (cfg_clk),
        .en      (work_gate_en),
        .test_en (test_en),
        .gclk    (work_clk)
    );

    always_ff @(posedge work_clk) begin
        if (cfg_rst) begin
            width <= WIDTH_DEFAULT;
            height <= HEIGHT_DEFAULT;
            passes <= PASSES_DEFAULT;
            range_shift <= RANGE_SHIFT_DEFAULT;
            conf_shift <= CONF_SHIFT_DEFAULT;
            range_table <= RANGE_DEFAULT;
        end else if (work_load) begin
            case (index)
                ADDR_WIDTH:  width <= reg_wdata[8:0];
                ADDR_HEIGHT: height <= reg_wdata[12:0];
                ADDR_PASSES: passes <= reg_wdata[3:0];
                ADDR_SHIFTS: begin
                    range_shift <= reg_wdata[2:0];
                    conf_shift <= reg_wdata[11:8];
                end
                ADDR_RANGE0: range_table[31:0] <= reg_wdata;
                ADDR_RANGE1: range_table[63:32] <= reg_wdata;
                ADDR_RANGE2: range_table[95:64] <= reg_wdata;
                ADDR_RANGE3: range_table[127:96] <= reg_wdata;
                default:     ;
            endcase
        end
    end

    // Committed set
    clock_gate u_commit_gate (
        .clk     (cfg_clk),
        .en      (commit_gate_en),
        .test_en (test_en),
        .gclk    (commit_clk)
    );

    always_ff @(posedge commit_clk) begin
        if (cfg_rst) begin
            com_width <= WIDTH_DEFAULT;
            com_height <= HEIGHT_DEFAULT;
            com_passes <= PASSES_DEFAULT;
            com_range_shift <= RANGE_SHIFT_DEFAULT;
            com_conf_shift <= CONF_SHIFT_DEFAULT;
            com_range <= RANGE_DEFAULT;
        end else if (commit_write) begin
            com_width <= width;
            com_height <= height;
            com_passes <= passes;
            com_range_shift <= range_shift;
            com_conf_shift <= conf_shift;
            com_range <= range_table;
        end
    end

    // Update the error bits
    // An event in the edge of a clear sets the bit again.
    assign error_clear = error_write ? reg_wdata[2:0] : 3'b000;

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            error <= '0;
        end else begin
            error <= (error & ~error_clear) | err_set;
        end
    end

    // Catch the end of a stripe
    // Each end arrives as an event of its own, because BUSY can be low for
    // less than a cfg_clk period between two stripes. As for ERROR, an end in
    // the edge of a clear sets the bit again.
    assign done_clear = status_write & reg_wdata[1];

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            done <= 1'b0;
        end else begin
            done <= (done & ~done_clear) | end_set;
        end
    end

endmodule
