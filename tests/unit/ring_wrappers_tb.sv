// Testbench for the clock gate, synchronizer and reset synchronizer wrappers.
`timescale 1ns / 1ps

module ring_wrappers_tb;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       scan_mode = 1'b0;
    logic       rst_sync_n;
    logic [2:0] d = 3'd0;
    logic [2:0] q;
    logic       enable = 1'b0;
    logic       test_enable = 1'b0;
    logic       gated_clk;
    int         gated_edges = 0;
    int         passed = 0;
    int         failed = 0;

    always #5 clk = ~clk;

    ldpcd_reset_synchronizer u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_sync_n)
    );

    ldpcd_synchronizer #(.WIDTH(3)) u_sync (
        .clk   (clk),
        .rst_n (rst_sync_n),
        .d     (d),
        .q     (q)
    );

    ldpcd_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        gated_edges++;
    end

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // Counts the gated clock edges over a number of clock cycles.
    task automatic count_edges(input int cycles, output int edges);
        int start;
        start = gated_edges;
        repeat (cycles) begin
            @(negedge clk);
        end
        edges = gated_edges - start;
    endtask

    int edges;

    initial begin
        // reset synchronizer
        repeat (3) begin
            @(negedge clk);
        end
        check(!rst_sync_n, "reset held while the port is low");
        #2;
        rst_n = 1'b1;
        @(posedge clk);
        #1;
        check(!rst_sync_n, "reset held after the first edge");
        @(posedge clk);
        #1;
        check(rst_sync_n, "reset released after the second edge");
        #2;
        rst_n = 1'b0;
        #0.1;
        check(!rst_sync_n, "reset asserted without a clock edge");
        #0.5;
        rst_n = 1'b1;
        @(posedge clk);
        #1;
        check(!rst_sync_n, "short pulse: held after the first edge");
        @(posedge clk);
        #1;
        check(rst_sync_n, "short pulse: released after the second edge");
        scan_mode = 1'b1;
        #1;
        rst_n = 1'b0;
        #0.1;
        check(!rst_sync_n, "scan mode: assertion follows the port");
        rst_n = 1'b1;
        #0.1;
        check(rst_sync_n, "scan mode: release follows the port without an edge");
        @(negedge clk);
        scan_mode = 1'b0;
        repeat (2) begin
            @(negedge clk);
        end
        check(rst_sync_n, "functional mode after scan mode");

        // synchronizer: two flops, reset to 0
        @(negedge clk);
        d = 3'b101;
        @(posedge clk);
        #1;
        check(q == 3'b000, "synchronizer: nothing after one edge");
        @(posedge clk);
        #1;
        check(q == 3'b101, "synchronizer: value after two edges");
        d = 3'b010;
        @(posedge clk);
        #1;
        check(q == 3'b101, "synchronizer: old value after one edge");
        @(posedge clk);
        #1;
        check(q == 3'b010, "synchronizer: new value after two edges");
        rst_n = 1'b0;
        #0.1;
        check(q == 3'b000, "synchronizer cleared by reset");
        @(negedge clk);
        rst_n = 1'b1;
        repeat (4) begin
            @(negedge clk);
        end
        check(q == 3'b010, "synchronizer follows after reset");

        // clock gate
        count_edges(5, edges);
        check(edges == 0, "gate closed");
        enable = 1'b1;
        count_edges(5, edges);
        check(edges == 5, "gate open");
        enable = 1'b0;
        test_enable = 1'b1;
        count_edges(5, edges);
        check(edges == 5, "test enable opens the gate");
        test_enable = 1'b0;
        count_edges(3, edges);
        check(edges == 0, "gate closed again");

        // an enable pulse in the high phase is ignored, in the low phase it gives one edge
        @(posedge clk);
        #1;
        enable = 1'b1;
        #2;
        enable = 1'b0;
        count_edges(3, edges);
        check(edges == 0, "enable pulse while the clock is high");
        @(negedge clk);
        #1;
        edges = gated_edges;
        enable = 1'b1;
        @(posedge clk);
        #1;
        enable = 1'b0;
        check(gated_clk, "gated clock stays high for the rest of the phase");
        repeat (3) begin
            @(negedge clk);
        end
        check(gated_edges - edges == 1, "one cycle of enable gives exactly one edge");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
