// Testbench for a pair of ldpcd_check_half instances wired as one check lane.
module tb_ldpcd_check_half;

    localparam int RANDOM_VECTORS = 20000;
    localparam int MAX_VECTORS = RANDOM_VECTORS + 2048;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    // DUT PAIR
    logic [1:0][2:0][7:0] message;
    logic [1:0][2:0]      present;
    logic [1:0][9:0]      half_sum;
    logic [1:0]           half_parity;
    logic [1:0][2:0][7:0] result;

    for (genvar j = 0; j < 2; j++) begin : g_half
        ldpcd_check_half u_half (
            .clk          (clk),
            .message      (message[j]),
            .present      (present[j]),
            .half_sum     (half_sum[j]),
            .half_parity  (half_parity[j]),
            .other_sum    (half_sum[1-j]),
            .other_parity (half_parity[1-j]),
            .result       (result[j])
        );
    end

    // REFERENCE TABLES
    int phi_ref[128];
    int inverse_ref[2048];

    function automatic int round_half_away(input real x);
        return $rtoi($floor(x + 0.5));
    endfunction

    function automatic real phi_function(input real x);
        return -$ln($tanh(x / 2.0));
    endfunction

    task automatic build_tables();
        int value;
        phi_ref[0] = 255;
        for (int m = 1; m < 128; m++) begin
            value = round_half_away(32.0 * phi_function(m / 8.0));
            phi_ref[m] = value > 255 ? 255 : value;
        end
        // A zero sum answers the smallest magnitude whose phi value rounds to 0.
        inverse_ref[0] = 127;
        for (int m = 127; m > 0; m--) begin
            if (phi_ref[m] == 0)
                inverse_ref[0] = m;
        end
        for (int u = 1; u < 2048; u++) begin
            value = round_half_away(8.0 * phi_function(u / 32.0));
            inverse_ref[u] = value > 127 ? 127 : value;
        end
    endtask

    // VECTORS
    // Edge e = 3j + k is slot (k, j).
    logic [5:0][7:0] vector_message[MAX_VECTORS];
    logic [5:0]      vector_present[MAX_VECTORS];
    int              vector_count;

    task automatic add(input logic [5:0][7:0] edges, input logic [5:0] mask);
        vector_message[vector_count] = edges;
        vector_present[vector_count] = mask;
        vector_count++;
    endtask

    function automatic logic [7:0] random_message();
        logic [7:0] value;
        value = 8'($urandom);
        case ($urandom_range(3))
            0: value[6:0] = 7'($urandom_range(12));
            1: value[6:0] = 7'($urandom_range(40));
            default: ;
        endcase
        return value;
    endfunction

    task automatic build_vectors();
        logic [5:0][7:0] edges;
        vector_count = 0;

        // corners: nothing present, all zero, all negative zero, all at full scale
        add({6{8'h00}}, 6'b000000);
        add({6{8'h00}}, 6'b111111);
        add({6{8'h80}}, 6'b111111);
        add({6{8'h7f}}, 6'b111111);
        add({6{8'hff}}, 6'b111111);
        add({6{8'hff}}, 6'b000000);
        add({8'hff, 8'h7f, 8'hff, 8'h7f, 8'hff, 8'h81}, 6'b111111);

        // every magnitude and sign on every slot, alone and with one or all partners
        for (int e = 0; e < 6; e++) begin
            for (int v = 0; v < 256; v++) begin
                edges = {6{8'h00}};
                edges[e] = 8'(v);
                add(edges, 6'(1 << e));
                edges = {6{8'h85}};
                edges[e] = 8'(v);
                add(edges, 6'(1 << e) | 6'(1 << ((e + 3) % 6)));
                add(edges, 6'b111111);
            end
        end

        // random messages with random absent edges
        for (int n = 0; n < RANDOM_VECTORS; n++) begin
            for (int e = 0; e < 6; e++) begin
                edges[e] = random_message();
            end
            add(edges, ($urandom_range(3) == 0) ? 6'($urandom) : 6'b111111);
        end
    endtask

    // EXPECTED RESULTS
    function automatic logic [7:0] expected_result(input int index, input int e);
        int sum;
        logic sign;
        int magnitude;
        sum = 0;
        sign = 1'b0;
        for (int f = 0; f < 6; f++) begin
            if (f != e && vector_present[index][f]) begin
                sum += phi_ref[vector_message[index][f][6:0]];
                sign ^= vector_message[index][f][7] & (vector_message[index][f][6:0] != 7'd0);
            end
        end
        magnitude = inverse_ref[sum > 2047 ? 2047 : sum];
        if (magnitude == 0) begin
            return 8'h00;
        end
        return {sign, 7'(magnitude)};
    endfunction

    function automatic int expected_half_sum(input int index, input int j);
        int sum;
        sum = 0;
        for (int k = 0; k < 3; k++) begin
            if (vector_present[index][3*j+k]) begin
                sum += phi_ref[vector_message[index][3*j+k][6:0]];
            end
        end
        return sum;
    endfunction

    function automatic logic expected_half_parity(input int index, input int j);
        logic parity;
        parity = 1'b0;
        for (int k = 0; k < 3; k++) begin
            parity ^= vector_present[index][3*j+k] & vector_message[index][3*j+k][7] & (vector_message[index][3*j+k][6:0] != 7'd0);
        end
        return parity;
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
                $display("FAIL %s vector %0d: messages %h present %b got %0d expected %0d",
                         what, index, vector_message[index], vector_present[index], got, expected);
            end
        end
    endtask

    // Vector n is applied in its cycle 2, half sums are checked in its
    // cycle 4 and the results in its cycle 5.
    initial begin
        build_tables();
        build_vectors();
        message = '0;
        present = '0;
        for (int cycle = 0; cycle < vector_count + 3; cycle++) begin
            @(posedge clk);
            #1;
            if (cycle < vector_count) begin
                for (int j = 0; j < 2; j++) begin
                    for (int k = 0; k < 3; k++) begin
                        message[j][k] = vector_message[cycle][3*j+k];
                        present[j][k] = vector_present[cycle][3*j+k];
                    end
                end
            end else begin
                message = {6{8'hxx}};
                present = 6'bxxxxxx;
            end
            @(negedge clk);
            if (cycle >= 2 && cycle - 2 < vector_count) begin
                for (int j = 0; j < 2; j++) begin
                    check("half_sum", cycle - 2, int'(half_sum[j]), expected_half_sum(cycle - 2, j));
                    check("half_parity", cycle - 2, int'(half_parity[j]), int'(expected_half_parity(cycle - 2, j)));
                end
            end
            if (cycle >= 3) begin
                for (int j = 0; j < 2; j++) begin
                    for (int k = 0; k < 3; k++) begin
                        check($sformatf("result j%0d k%0d", j, k), cycle - 3, int'(result[j][k]), int'(expected_result(cycle - 3, 3*j+k)));
                    end
                end
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "check half test failed");
        end
        $finish;
    end

endmodule
