// Testbench for ldpcd_variable_lane.
module tb_ldpcd_variable_lane;

    localparam int RANDOM_VECTORS = 20000;
    localparam int MAX_VECTORS = RANDOM_VECTORS + 8192;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    // DUT
    logic [2:0][7:0] message;
    logic [2:0]      message_valid;
    logic [7:0]      llr;
    logic            llr_valid;
    logic            decision;
    logic [2:0][7:0] result;

    ldpcd_variable_lane u_lane (
        .clk           (clk),
        .message       (message),
        .message_valid (message_valid),
        .llr           (llr),
        .llr_valid     (llr_valid),
        .decision      (decision),
        .result        (result)
    );

    // VECTORS
    logic [2:0][7:0] vector_message[MAX_VECTORS];
    logic [2:0]      vector_valid[MAX_VECTORS];
    logic [7:0]      vector_llr[MAX_VECTORS];
    logic            vector_llr_valid[MAX_VECTORS];
    int              vector_count;

    task automatic add(input logic [2:0][7:0] edges, input logic [2:0] valid, input logic [7:0] channel, input logic channel_valid);
        vector_message[vector_count] = edges;
        vector_valid[vector_count] = valid;
        vector_llr[vector_count] = channel;
        vector_llr_valid[vector_count] = channel_valid;
        vector_count++;
    endtask

    // Channel messages from the loader are even and at most 64 in magnitude.
    function automatic logic [7:0] random_llr();
        int raw;
        raw = $urandom_range(63) - 32;
        return {raw < 0, 7'(raw < 0 ? -2 * raw : 2 * raw)};
    endfunction

    task automatic build_vectors();
        logic [2:0][7:0] edges;
        vector_count = 0;

        // saturation at both ends and exact boundaries
        add({8'h7f, 8'h7f, 8'h7f}, 3'b111, 8'h40, 1'b1);
        add({8'hff, 8'hff, 8'hff}, 3'b111, 8'hc0, 1'b1);
        add({8'h00, 8'h01, 8'h7f}, 3'b111, 8'h00, 1'b1);
        add({8'h00, 8'h81, 8'hff}, 3'b111, 8'h00, 1'b1);
        add({8'h00, 8'h00, 8'h7f}, 3'b111, 8'h00, 1'b1);
        add({8'h00, 8'h00, 8'hff}, 3'b111, 8'h81, 1'b1);
        add({8'h05, 8'h00, 8'h00}, 3'b111, 8'h85, 1'b1);
        add({8'h7f, 8'hff, 8'h00}, 3'b111, 8'h00, 1'b1);

        // negative zero, zero LLR, nothing valid
        add({8'h80, 8'h80, 8'h80}, 3'b111, 8'h80, 1'b1);
        add({8'h80, 8'h80, 8'h80}, 3'b111, 8'h00, 1'b0);
        add({8'hff, 8'h7f, 8'h93}, 3'b000, 8'hc0, 1'b0);
        add({8'h00, 8'h00, 8'h00}, 3'b111, 8'h00, 1'b1);

        // every edge value on every slot against every valid mask
        for (int k = 0; k < 3; k++) begin
            for (int v = 0; v < 256; v++) begin
                for (int mask = 0; mask < 8; mask++) begin
                    edges = {8'h7f, 8'hc3, 8'h2a};
                    edges[k] = 8'(v);
                    add(edges, 3'(mask), random_llr(), 1'($urandom));
                end
            end
        end

        // every channel message, valid and masked
        for (int v = 0; v < 256; v++) begin
            add({8'h10, 8'h91, 8'h04}, 3'b111, 8'(v), 1'b1);
            add({8'h10, 8'h91, 8'h04}, 3'b111, 8'(v), 1'b0);
        end

        // random
        for (int n = 0; n < RANDOM_VECTORS; n++) begin
            for (int k = 0; k < 3; k++) begin
                edges[k] = 8'($urandom);
            end
            add(edges, ($urandom_range(3) == 0) ? 3'($urandom) : 3'b111, random_llr(), $urandom_range(7) != 0);
        end
    endtask

    // EXPECTED RESULTS
    function automatic int signed_value(input logic [7:0] value, input logic valid);
        if (!valid) begin
            return 0;
        end
        return value[7] ? -int'(value[6:0]) : int'(value[6:0]);
    endfunction

    function automatic int posterior(input int index);
        int sum;
        sum = signed_value(vector_llr[index], vector_llr_valid[index]);
        for (int k = 0; k < 3; k++) begin
            sum += signed_value(vector_message[index][k], vector_valid[index][k]);
        end
        return sum;
    endfunction

    function automatic logic [7:0] expected_result(input int index, input int k);
        int q;
        q = posterior(index) - signed_value(vector_message[index][k], vector_valid[index][k]);
        if (q > 127) begin
            q = 127;
        end
        if (q < -127) begin
            q = -127;
        end
        return {q < 0, 7'(q < 0 ? -q : q)};
    endfunction

    // CHECKS
    int passed = 0;
    int failed = 0;

    task automatic check(input string what, input int index, input int got, input int expected);
        if (got == expected) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("FAIL %s vector %0d: messages %h valid %b llr %h valid %b got %0d expected %0d", what, index,
                         vector_message[index], vector_valid[index], vector_llr[index], vector_llr_valid[index], got, expected);
            end
        end
    endtask

    // Vector n is applied in its cycle 2 and checked in its cycle 4.
    initial begin
        build_vectors();
        for (int cycle = 0; cycle < vector_count + 2; cycle++) begin
            @(posedge clk);
            #1;
            if (cycle < vector_count) begin
                message = vector_message[cycle];
                message_valid = vector_valid[cycle];
                llr = vector_llr[cycle];
                llr_valid = vector_llr_valid[cycle];
            end else begin
                message = 'x;
                message_valid = 'x;
                llr = 'x;
                llr_valid = 1'bx;
            end
            @(negedge clk);
            if (cycle >= 2) begin
                check("decision", cycle - 2, int'(decision), int'(posterior(cycle - 2) < 0));
                for (int k = 0; k < 3; k++) begin
                    check($sformatf("result k%0d", k), cycle - 2, int'(result[k]), int'(expected_result(cycle - 2, k)));
                    check($sformatf("negative zero k%0d", k), cycle - 2, int'(result[k] == 8'h80), 0);
                end
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "variable lane test failed");
        end
        $finish;
    end

endmodule
