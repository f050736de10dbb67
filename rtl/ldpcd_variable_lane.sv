// Variable node lane: a-posteriori sum, decision and saturated extrinsic messages.
module ldpcd_variable_lane (
    input  logic            clk,
    input  logic [2:0][7:0] message,
    input  logic [2:0]      message_valid,
    input  logic [7:0]      llr,
    input  logic            llr_valid,
    output logic            decision,
    output logic [2:0][7:0] result
);

    // Sign-magnitude to two's complement, forced to zero when not valid.
    function automatic logic [7:0] twos_complement(input logic [7:0] value, input logic valid);
        logic [7:0] magnitude;
        magnitude = valid ? {1'b0, value[6:0]} : 8'd0;
        return (valid & value[7]) ? -magnitude : magnitude;
    endfunction

    // CONVERT AND MASK (CYCLE 2)
    logic [2:0][7:0] edge_value;
    logic [7:0]      channel;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            edge_value[k] <= twos_complement(message[k], message_valid[k]);
        end
        channel <= twos_complement(llr, llr_valid);
    end

    // SUMS (CYCLE 3)
    // Each extrinsic sum is formed directly from the channel and the other two
    // edges, so that cycle 4 only has to saturate and convert.
    logic [2:0][9:0]   extrinsic;
    logic [2:0][9:0]   edge_wide;
    logic [9:0]        channel_wide;
    logic signed [9:0] posterior;

    for (genvar k = 0; k < 3; k++) begin : g_extend
        assign edge_wide[k] = {{2{edge_value[k][7]}}, edge_value[k]};
    end
    assign channel_wide = {{2{channel[7]}}, channel};
    assign posterior = channel_wide + edge_wide[0] + edge_wide[1] + edge_wide[2];

    always_ff @(posedge clk) begin
        extrinsic[0] <= channel_wide + edge_wide[1] + edge_wide[2];
        extrinsic[1] <= channel_wide + edge_wide[0] + edge_wide[2];
        extrinsic[2] <= channel_wide + edge_wide[0] + edge_wide[1];
        decision <= posterior < 0;
    end

    // SATURATE TO SIGN-MAGNITUDE (CYCLE 4)
    for (genvar k = 0; k < 3; k++) begin : g_result
        logic       negative;
        logic [9:0] absolute;
        logic       overflow;

        assign negative = extrinsic[k][9];
        assign absolute = negative ? -extrinsic[k] : extrinsic[k];
        assign overflow = |absolute[9:7];
        assign result[k][7] = negative;
        assign result[k][6:0] = overflow ? 7'd127 : absolute[6:0];
    end

endmodule
