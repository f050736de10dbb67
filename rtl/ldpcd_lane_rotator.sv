// Byte rotator between bank word order and lane order.
module ldpcd_lane_rotator #(
    parameter bit WRITE_DIRECTION = 0
) (
    input  logic [31:0] data_in,
    input  logic [1:0]  rotation,
    output logic [31:0] data_out
);

    logic [3:0][7:0] word_in;
    logic [3:0][7:0] word_out;

    assign word_in = data_in;
    assign data_out = word_out;

    // Reading moves word byte m - rotation to lane m, writing moves it back.
    for (genvar m = 0; m < 4; m++) begin : g_byte
        logic [1:0] source;

        if (WRITE_DIRECTION) begin : g_write
            assign source = 2'(m) + rotation;
        end else begin : g_read
            assign source = 2'(m) - rotation;
        end

        assign word_out[m] = word_in[source];
    end

endmodule
