// Testbench for ldpcd_reset_synchronizer with releases close to the clock edge.
module tb_ldpcd_reset_synchronizer;

    timeunit 1ns;
    timeprecision 1ps;

    localparam realtime PERIOD = 7.142;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_mode = 1'b0;
    logic rst_sync_n;
    int   passed = 0;
    int   failed = 0;

    ldpcd_reset_synchronizer u_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_sync_n)
    );

    always #(PERIOD / 2) clk = ~clk;

    // EDGE BOOKKEEPING
    realtime edge_at = 0.0;      // last rising edge
    realtime rose_at = -1.0;     // last rise of rst_sync_n
    int      edges_since_release = 0;

    always @(posedge clk) begin
        edge_at = $realtime;
        if (rst_n)
            edges_since_release++;
    end

    always @(posedge rst_sync_n)
        rose_at = $realtime;

    task automatic check(input bit ok, input string message);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s (at %0.3f ns)", message, $realtime);
        end
    endtask

    // RELEASE AT AN OFFSET FROM A RISING EDGE
    // The removal check from the port is not timed, so the synchronized reset must rise only on
    // the second or third rising edge after the port, and exactly on an edge.
    task automatic release_at(input realtime offset, input string name);
        realtime clock_edge;
        realtime release_time;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #(PERIOD / 3);
        check(rst_sync_n === 1'b0, {name, ": held in reset"});
        @(posedge clk);
        clock_edge = $realtime;
        release_time = clock_edge + PERIOD + offset;
        #(release_time - $realtime);
        edges_since_release = 0;
        rose_at = -1.0;
        rst_n = 1'b1;
        forever begin
            @(posedge clk);
            #0.001;
            if (edges_since_release < 2)
                check(rst_sync_n === 1'b0, $sformatf("%s: released before rising edge 2 (edge %0d)",
                                                     name, edges_since_release));
            if (rst_sync_n === 1'b1 || edges_since_release >= 3)
                break;
        end
        check(rst_sync_n === 1'b1, {name, ": still in reset after rising edge 3"});
        check(rose_at >= 0.0 && rose_at - edge_at < 0.0005 && edge_at - rose_at < 0.0005,
              $sformatf("%s: rose at %0.4f ns, not on the rising edge at %0.4f ns", name, rose_at, edge_at));
        repeat (2) @(posedge clk);
        #(PERIOD / 5);
        rst_n = 1'b0;
        #0.001;
        check(rst_sync_n === 1'b0, {name, ": not asserted 1 ps after the port fell"});
    endtask

    initial begin
        release_at(-PERIOD / 2, "falling edge");
        release_at(-0.010, "10 ps before an edge");
        release_at(0.010, "10 ps after an edge");
        release_at(-0.001, "1 ps before an edge");
        release_at(0.001, "1 ps after an edge");
        release_at(0.3 * PERIOD, "0.3 period after an edge");

        // SCAN MODE
        // The tester drives the reset directly.
        scan_mode = 1'b1;
        rst_n = 1'b0;
        #1;
        check(rst_sync_n === 1'b0, "scan mode: port low");
        rst_n = 1'b1;
        #0.001;
        check(rst_sync_n === 1'b1, "scan mode: port high passes straight through");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
