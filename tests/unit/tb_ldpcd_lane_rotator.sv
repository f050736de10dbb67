// Testbench for ldpcd_lane_rotator in both directions.
module tb_ldpcd_lane_rotator;

    logic [31:0] data_in;
    logic [1:0]  rotation;
    logic [31:0] read_out;
    logic [31:0] write_out;
    logic [31:0] round_trip;
    int          passed;
    int          failed;

    ldpcd_lane_rotator #(.WRITE_DIRECTION(0)) u_read (
        .data_in  (data_in),
        .rotation (rotation),
        .data_out (read_out)
    );

    ldpcd_lane_rotator #(.WRITE_DIRECTION(1)) u_write (
        .data_in  (data_in),
        .rotation (rotation),
        .data_out (write_out)
    );

    ldpcd_lane_rotator #(.WRITE_DIRECTION(1)) u_back (
        .data_in  (read_out),
        .rotation (rotation),
        .data_out (round_trip)
    );

    function automatic logic [7:0] byte_of(input logic [31:0] word, input int index);
        return word[8*index +: 8];
    endfunction

    task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
        if (got === expected) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s: data_in %h rotation %0d got %h expected %h", what, data_in, rotation, got, expected);
        end
    endtask

    task automatic apply(input logic [31:0] word);
        logic [31:0] expected_read;
        logic [31:0] expected_write;
        for (int r = 0; r < 4; r++) begin
            data_in = word;
            rotation = 2'(r);
            #1;
            // read: lane m takes word byte (m - rotation) mod 4
            // write: word byte (m - rotation) mod 4 takes lane m
            for (int m = 0; m < 4; m++) begin
                expected_read[8*m +: 8] = byte_of(word, (m - r + 4) % 4);
                expected_write[8*((m - r + 4) % 4) +: 8] = byte_of(word, m);
            end
            check("read", read_out, expected_read);
            check("write", write_out, expected_write);
            check("round trip", round_trip, word);
        end
    endtask

    initial begin
        passed = 0;
        failed = 0;

        // DIRECTED
        apply(32'h03020100);
        apply(32'hffffffff);
        apply(32'h00000000);
        apply(32'h80ff0001);

        // RANDOM
        for (int n = 0; n < 1000; n++) begin
            apply($urandom);
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "lane rotator test failed");
        end
        $finish;
    end

endmodule
