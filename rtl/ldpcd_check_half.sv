// One column half of a check lane, exchanging its phi sum and parity with the other half.
module ldpcd_check_half (
    input  logic            clk,
    input  logic [2:0][7:0] message,
    input  logic [2:0]      present,
    output logic [9:0]      half_sum,
    output logic            half_parity,
    input  logic [9:0]      other_sum,
    input  logic            other_parity,
    output logic [2:0][7:0] result
);

    // PHI LOOKUP (CYCLE 2)
    logic [2:0][7:0] phi_lookup;
    logic [2:0][7:0] phi_next;
    logic [2:0]      sign_next;
    logic [2:0][7:0] phi;
    logic [2:0]      sign;

    // An absent edge enters as phi 0 and sign 0, and negative zero as sign 0.
    for (genvar k = 0; k < 3; k++) begin : g_phi
        ldpcd_phi_table u_phi (
            .magnitude (message[k][6:0]),
            .phi       (phi_lookup[k])
        );

        assign phi_next[k] = present[k] ? phi_lookup[k] : 8'd0;
        assign sign_next[k] = present[k] & message[k][7] & (|message[k][6:0]);
    end

    always_ff @(posedge clk) begin
        phi <= phi_next;
        sign <= sign_next;
    end

    // HALF SUMS (CYCLE 3)
    logic [2:0][8:0] pair_sum;
    logic [2:0]      pair_sign;

    always_ff @(posedge clk) begin
        half_sum <= 10'(phi[0]) + 10'(phi[1]) + 10'(phi[2]);
        half_parity <= ^sign;
        pair_sum[0] <= 9'(phi[1]) + 9'(phi[2]);
        pair_sum[1] <= 9'(phi[0]) + 9'(phi[2]);
        pair_sum[2] <= 9'(phi[0]) + 9'(phi[1]);
        pair_sign[0] <= sign[1] ^ sign[2];
        pair_sign[1] <= sign[0] ^ sign[2];
        pair_sign[2] <= sign[0] ^ sign[1];
    end

    // EXCHANGE (CYCLE 4)
    logic [9:0]      other_sum_q;
    logic            other_parity_q;
    logic [2:0][8:0] pair_sum_q;
    logic [2:0]      pair_sign_q;

    always_ff @(posedge clk) begin
        other_sum_q <= other_sum;
        other_parity_q <= other_parity;
        pair_sum_q <= pair_sum;
        pair_sign_q <= pair_sign;
    end

    // INVERSE PHI (CYCLE 5)
    logic [2:0][10:0] total;
    logic [2:0][6:0]  magnitude;

    for (genvar k = 0; k < 3; k++) begin : g_inverse
        // five phi values stay below 1276, so the sum never saturates
        assign total[k] = 11'(pair_sum_q[k]) + 11'(other_sum_q);

        ldpcd_inverse_phi_table u_inverse (
            .phi_sum   (total[k]),
            .magnitude (magnitude[k])
        );

        assign result[k][6:0] = magnitude[k];
        assign result[k][7] = (pair_sign_q[k] ^ other_parity_q) & (|magnitude[k]);
    end

endmodule
