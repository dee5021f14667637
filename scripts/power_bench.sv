// Activity capture around the testbench

`timescale 1ns/1ps

module power_bench;

    qpd_tb bench ();

    string saif_file = "activity.saif";
    bit dumping = 1'b0;

    // Dump from the opening of the power window to its close
    // The SAIF writer of this simulator ignores $dumpoff, so the run stops at
    // the close, and power.py moves the durations of the file onto the window.
    always @(posedge bench.clk) begin
        if (!dumping && bench.window_start_ns > 0.0) begin
            void'($value$plusargs("saif=%s", saif_file));
            $display("POWER window open at %0.3f ns", $realtime);
            $dumpfile(saif_file);
            $dumpvars(0, bench.dut);
            dumping = 1'b1;
        end
        if (dumping && bench.window_end_ns > bench.window_start_ns) begin
            $display("POWER window closed at %0.3f ns with %0d bench errors", $realtime, bench.errors);
            $dumpflush;
            $finish;
        end
    end

endmodule
